`timescale 1ns/1ps

// measurement only: it reads names inside the design, so it runs on the RTL alone
module tile_trace (
  input wire        clk,
  input wire [2:0]  phase,
  input wire        union_start,
  input wire        union_done,
  input wire        union_write,
  input wire        union_busy,
  input wire        pair_waiting,
  input wire [8:0]  pair_level,
  input wire [1:0]  union_seam,
  input wire [11:0] start_label_a,
  input wire [11:0] start_label_b,
  input wire [1:0]  start_seam,
  input wire        walker_a_request,
  input wire        walker_a_grant,
  input wire        walker_b_request,
  input wire        walker_b_grant,
  input wire [2:0]  pair_arrive,
  input wire [3:0]  stripe_done,
  input wire [11:0] stripe_phase,
  input wire [15:0] bank_ce,
  input wire        result_valid,
  input wire        result_ready,
  input wire        direct_issue,
  input wire        slot_issue,
  input wire [7:0]  seam_entries,
  input wire [2:0]  open_streams,
  input wire        stream_wanted,
  input wire [3:0]  serve_queue,
  input wire        stream_begin,
  input wire        stream_take,
  input wire        stream_last,
  input wire        job_held,
  input wire        job_handed,
  input wire        row_parked,
  input wire [6:0]  sched_row,
  input wire [6:0]  sched_mask_row,
  input wire [5:0]  sched_park_row,
  input wire [3:0]  unit_idfill_done
);
  localparam [2:0] INGEST = 3'd1;
  localparam [2:0] PAIRS  = 3'd2;
  localparam [2:0] SWEEP  = 3'd3;
  localparam [2:0] MERGE  = 3'd4;
  localparam [2:0] IDFILL = 3'd5;
  localparam [2:0] EGRESS = 3'd6;
  localparam [2:0] CLEAR  = 3'd7;

  bit     unions_listed;
  longint cycle = 0;
  longint tile = 0;
  reg [2:0] last = 3'd0;

  // table
  longint sweep_start, sweep_end, merge_end;
  longint unions, writes, unions_in_sweep, pairs_in, last_union_start, last_union_done, last_pair_in;
  longint gaps [4];
  longint refused, refused_by_write, busy_cycles, previous_start;
  longint after_sweep_unions, after_sweep_cycles;
  longint start_at [$];
  longint table_bound, table_starved, queue_full, reads, union_began;
  longint lengths [9];
  bit     done_low [4];
  string  start_text [$];

  // id fill per stripe: accesses of each bank from the stripe's merge on, in merge and in idfill
  longint merge_bank [16];
  longint idfill_bank [16];
  longint idfill_start [4];
  longint idfill_done_at [4];
  longint first_result;
  longint idfill_enter;
  longint egress_enter;

  // stripe 0's lane in the pair test
  longint direct_pairs, slot_pairs, seam_cycles, idle_seam, blocked;
  longint streams_at [5];
  longint queue_at [9];
  longint pairs_start, no_pair, slot_first, slot_last, streams, round_trips, longest_trip;
  longint asked [$];
  bit     in_stream;
  longint direct_before, direct_during, held_during, empty_during, parked_during, handed_during;
  longint since_slot [6];
  longint row_since, row_held;
  reg [6:0] run_row, run_mask, held_row, held_mask;
  reg [5:0] run_park, held_park;
  bit       run_parked, held_parked;
  longint unit_done_at [4];
  bit     unit_low [4];

  initial unions_listed = $test$plusargs("trace_unions");

  function automatic string bank_list(input int stripe, input bit in_idfill);
    string text = "";
    for (int bank = 0; bank < 4; bank++)
      text = {text, $sformatf(" %0d", in_idfill ? idfill_bank[4 * stripe + bank] : merge_bank[4 * stripe + bank])};
    return text;
  endfunction

  task automatic clear_counts();
    unions = 0; writes = 0; unions_in_sweep = 0; pairs_in = 0;
    last_union_start = -1; last_union_done = -1; last_pair_in = -1; previous_start = -1;
    refused = 0; refused_by_write = 0; busy_cycles = 0;
    after_sweep_unions = 0; after_sweep_cycles = 0;
    start_at.delete(); start_text.delete();
    table_bound = 0; table_starved = 0; queue_full = 0; reads = 0; union_began = -1;
    foreach (lengths[k]) lengths[k] = 0;
    foreach (done_low[k]) done_low[k] = 0;
    sweep_start = -1; sweep_end = -1; merge_end = -1; first_result = -1; idfill_enter = -1; egress_enter = -1;
    foreach (gaps[k]) gaps[k] = 0;
    foreach (merge_bank[k]) merge_bank[k] = 0;
    foreach (idfill_bank[k]) idfill_bank[k] = 0;
    foreach (idfill_start[k]) idfill_start[k] = -1;
    foreach (idfill_done_at[k]) idfill_done_at[k] = -1;
    direct_pairs = 0; slot_pairs = 0; seam_cycles = 0; idle_seam = 0; blocked = 0;
    foreach (streams_at[k]) streams_at[k] = 0;
    foreach (queue_at[k]) queue_at[k] = 0;
    pairs_start = -1; no_pair = 0; slot_first = -1; slot_last = -1; streams = 0; round_trips = 0; longest_trip = 0;
    asked.delete();
    in_stream = 1'b0;
    direct_before = 0; direct_during = 0; held_during = 0; empty_during = 0;
    parked_during = 0; handed_during = 0;
    since_slot = '{default: 0};
    row_since = -1; row_held = 0;
    foreach (unit_done_at[k]) unit_done_at[k] = -1;
    foreach (unit_low[k]) unit_low[k] = 0;
  endtask

  task automatic report();
    longint last_done;
    last_done = -1;
    $display("TRACE tile %0d table: %0d pairs in, %0d unions (%0d writes), %0d started in SWEEP; sweep %0d cycles, merge %0d cycles after it",
             tile, pairs_in, unions, writes, unions_in_sweep, sweep_end - sweep_start, merge_end - sweep_end);
    $display("TRACE tile %0d table: union starts 1 cycle apart %0d, 2 apart %0d, 3 apart %0d, more %0d; busy %0d cycles; walker reads refused %0d, %0d of them beside a union write",
             tile, gaps[1], gaps[2], gaps[3], gaps[0], busy_cycles, refused, refused_by_write);
    $display("TRACE tile %0d table: last pair in at %0d, last union started at %0d and done at %0d cycles from the end of the sweeps; %0d unions in %0d cycles after the sweeps",
             tile, last_pair_in - sweep_end, last_union_start - sweep_end, last_union_done - sweep_end,
             after_sweep_unions, after_sweep_cycles);
    $display("TRACE tile %0d table: in merge, a pair waiting on a busy union %0d cycles, table idle with no pair %0d, a seam queue full %0d; %0d walker reads granted; unions of 1 to 7 and more cycles %0d %0d %0d %0d %0d %0d %0d %0d",
             tile, table_bound, table_starved, queue_full, reads, lengths[1], lengths[2], lengths[3], lengths[4],
             lengths[5], lengths[6], lengths[7], lengths[8]);
    foreach (start_at[k])
      $display("TRACE tile %0d union %0d starts %0d cycles from the end of the sweeps, %s", tile, k + 1,
               start_at[k] - sweep_end, start_text[k]);
    for (int stripe = 0; stripe < 4; stripe++) begin
      if (idfill_start[stripe] < 0)
        continue;
      $display("TRACE tile %0d stripe %0d idfill: bank accesses in merge%s, in idfill%s; done %0d cycles after its idfill began",
               tile, stripe, bank_list(stripe, 0), bank_list(stripe, 1), idfill_done_at[stripe] - idfill_start[stripe]);
      if (idfill_done_at[stripe] > last_done)
        last_done = idfill_done_at[stripe];
    end
    $display("TRACE tile %0d handoff: last stripe's idfill done to first result beat %0d cycles (to EGRESS %0d, EGRESS to first result %0d); idfill phase %0d cycles, last stripe done at %0d",
             tile, first_result - last_done, egress_enter - last_done, first_result - egress_enter,
             egress_enter - idfill_enter, last_done - idfill_enter);
    last_done = -1;
    foreach (unit_done_at[k])
      if (unit_done_at[k] > last_done)
        last_done = unit_done_at[k];
    $display("TRACE tile %0d handoff: last stripe's ID fill unit done to first result beat %0d cycles, at %0d cycles into IDFILL",
             tile, first_result - last_done, last_done - idfill_enter);
    $display("TRACE tile %0d lane 0: seam job pairs %0d, slot pairs %0d, cycles with a seam job held %0d, of them no seam pair %0d, a stream wanted with four open %0d",
             tile, direct_pairs, slot_pairs, seam_cycles, idle_seam, blocked);
    $display("TRACE tile %0d lane 0: cycles with 0 to 4 streams open %0d %0d %0d %0d %0d; stripe 1 serving queue 0 to 8 deep %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             tile, streams_at[0], streams_at[1], streams_at[2], streams_at[3], streams_at[4],
             queue_at[0], queue_at[1], queue_at[2], queue_at[3], queue_at[4], queue_at[5], queue_at[6], queue_at[7],
             queue_at[8]);
    $display("TRACE tile %0d lane 0: no pair issued in %0d cycles of the pair test; slot pairs from %0d to %0d; %0d streams, round trip %0.2f cycles on average, longest %0d",
             tile, no_pair, slot_first - pairs_start, slot_last - pairs_start, streams,
             streams ? real'(round_trips) / streams : 0.0, longest_trip);
    $display("TRACE tile %0d lane 0: seam job pairs %0d before the first slot pair, %0d beside the slot; %0d pair-test cycles after the last slot pair; beside the slot a job held for a start buffer %0d cycles, no job formed %0d, a row parked %0d, %0d jobs handed",
             tile, direct_before, direct_during - since_slot[1], since_slot[0], held_during - since_slot[2],
             empty_during - since_slot[3], parked_during - since_slot[4], handed_during - since_slot[5]);
    $display("TRACE tile %0d lane 0: the scheduler stayed longest at row %0d, %0d cycles, with the mask row at %0d and %s",
             tile, held_row, row_held, held_mask, held_parked ? $sformatf("row %0d parked", held_park) : "no row parked");
  endtask

  initial clear_counts();

  always @(posedge clk) begin
    cycle++;

    if (phase != last) begin
      if (phase == SWEEP)
        sweep_start = cycle;
      if (last == SWEEP)
        sweep_end = cycle;
      if (last == MERGE)
        merge_end = cycle;
      if (phase == IDFILL)
        idfill_enter = cycle;
      if (phase == EGRESS)
        egress_enter = cycle;
      if (phase == CLEAR) begin
        report();
        tile++;
        clear_counts();
      end
      last = phase;
    end

    if (|pair_arrive) begin
      pairs_in += $countones(pair_arrive);
      last_pair_in = cycle;
    end
    if (union_start) begin
      unions++;
      if (phase == SWEEP)
        unions_in_sweep++;
      if (phase == MERGE) begin
        after_sweep_unions++;
      end
      if (previous_start >= 0)
        gaps[cycle - previous_start < 4 ? cycle - previous_start : 0]++;
      if (unions_listed) begin
        start_at.push_back(cycle);
        start_text.push_back($sformatf("seam %0d, labels %0d %0d", start_seam, start_label_a, start_label_b));
      end
      previous_start = cycle;
      last_union_start = cycle;
    end
    if (union_done) begin
      last_union_done = cycle;
      if (union_began >= 0)
        lengths[cycle - union_began + 1 > 8 ? 8 : cycle - union_began + 1]++;
    end
    if (union_start)
      union_began = cycle;
    if (phase == MERGE) begin
      if (pair_waiting && union_busy && !union_done)
        table_bound++;
      if (!pair_waiting && !union_busy && pair_level == 9'd0)
        table_starved++;
      if (pair_level[2:0] == 3'd4 || pair_level[5:3] == 3'd4 || pair_level[8:6] == 3'd4)
        queue_full++;
    end
    reads += (walker_a_request && walker_a_grant) + (walker_b_request && walker_b_grant);
    if (union_write)
      writes++;
    if (union_busy)
      busy_cycles++;
    if (phase == MERGE)
      after_sweep_cycles++;
    if ((walker_a_request && !walker_a_grant) || (walker_b_request && !walker_b_grant)) begin
      refused++;
      if (union_write)
        refused_by_write++;
    end

    for (int stripe = 0; stripe < 4; stripe++) begin
      if (stripe_phase[3 * stripe +: 3] == MERGE || stripe_phase[3 * stripe +: 3] == IDFILL) begin
        if (idfill_start[stripe] < 0)
          idfill_start[stripe] = cycle;
        for (int bank = 0; bank < 4; bank++)
          if (bank_ce[4 * stripe + bank]) begin
            if (stripe_phase[3 * stripe +: 3] == MERGE)
              merge_bank[4 * stripe + bank]++;
            else
              idfill_bank[4 * stripe + bank]++;
          end
      end
      // the done register still holds the merge's done in the first cycles of IDFILL
      if (phase == IDFILL && !stripe_done[stripe])
        done_low[stripe] = 1'b1;
      if (phase == IDFILL && done_low[stripe] && stripe_done[stripe] && idfill_done_at[stripe] < 0)
        idfill_done_at[stripe] = cycle;
      if (stripe_phase[3 * stripe +: 3] == IDFILL && !unit_idfill_done[stripe])
        unit_low[stripe] = 1'b1;
      if (stripe_phase[3 * stripe +: 3] == IDFILL && unit_low[stripe] && unit_idfill_done[stripe] && unit_done_at[stripe] < 0)
        unit_done_at[stripe] = cycle;
    end
    if (result_valid && first_result < 0)
      first_result = cycle;

    if (phase == PAIRS) begin
      if (pairs_start < 0)
        pairs_start = cycle;
      // the mask and parked rows of a stop are taken in its eighth cycle, before its end moves them
      if (row_since < 0 || sched_row != run_row) begin
        run_row = sched_row;
        row_since = cycle;
      end
      if (cycle - row_since < 8) begin
        run_mask = sched_mask_row;
        run_park = sched_park_row;
        run_parked = row_parked;
      end
      if (cycle - row_since + 1 > row_held) begin
        row_held = cycle - row_since + 1;
        held_row = run_row;
        held_mask = run_mask;
        held_park = run_park;
        held_parked = run_parked;
      end
      if (!direct_issue && !slot_issue)
        no_pair++;
      if (slot_issue) begin
        if (slot_first < 0)
          slot_first = cycle;
        slot_last = cycle;
      end
      // streams return in the order asked, so the oldest request owns the next first beat
      if (stream_begin)
        asked.push_back(cycle);
      if (stream_take) begin
        if (!in_stream && asked.size() > 0) begin
          streams++;
          round_trips += cycle - asked[0];
          if (cycle - asked[0] > longest_trip)
            longest_trip = cycle - asked[0];
          void'(asked.pop_front());
        end
        in_stream = !stream_last;
      end
      // counts since the last slot pair are taken off at the end, so that they cover the slot's job alone
      if (slot_first < 0) begin
        direct_before += direct_issue;
      end else begin
        if (slot_issue)
          since_slot = '{default: 0};
        else
          since_slot[0]++;
        since_slot[1] += direct_issue;
        since_slot[2] += job_held && !job_handed;
        since_slot[3] += !job_held;
        since_slot[4] += row_parked;
        since_slot[5] += job_handed;
        direct_during += direct_issue;
        held_during += job_held && !job_handed;
        empty_during += !job_held;
        parked_during += row_parked;
        handed_during += job_handed;
      end
      direct_pairs += direct_issue;
      slot_pairs += slot_issue;
      if (|seam_entries) begin
        seam_cycles++;
        if (!direct_issue)
          idle_seam++;
      end
      if (stream_wanted && open_streams == 3'd4)
        blocked++;
      streams_at[open_streams > 3'd4 ? 4 : open_streams]++;
      queue_at[serve_queue > 4'd8 ? 8 : serve_queue]++;
    end
  end
endmodule

bind clu_top tile_trace u_tile_trace (
  .clk              (clk),
  .phase            (u_seq.phase_q),
  .union_start      (u_eqtab.union_start),
  .union_done       (u_eqtab.union_done),
  .union_write      (u_eqtab.union_write),
  .union_busy       (u_eqtab.union_busy),
  .pair_waiting     (u_eqtab.next_valid),
  .pair_level       (u_eqtab.pair_level),
  .union_seam       (u_eqtab.union_seam),
  .start_label_a    (u_eqtab.next_label_a),
  .start_label_b    (u_eqtab.next_label_b),
  .start_seam       (u_eqtab.next_seam),
  .walker_a_request (u_eqtab.walker_a_request),
  .walker_a_grant   (u_eqtab.walker_a_grant),
  .walker_b_request (u_eqtab.walker_b_request),
  .walker_b_grant   (u_eqtab.walker_b_grant),
  .pair_arrive      (u_eqtab.pair_valid_port),
  .stripe_done      ({u_stripe3.spn_done, u_stripe2.spn_done, u_stripe1.spn_done, u_stripe0.spn_done}),
  .stripe_phase     ({u_stripe3.phase, u_stripe2.phase, u_stripe1.phase, u_stripe0.phase}),
  .bank_ce          ({u_stripe3.bank_ce, u_stripe2.bank_ce, u_stripe1.bank_ce, u_stripe0.bank_ce}),
  .result_valid     (m_axis_tvalid),
  .result_ready     (m_axis_tready),
  .direct_issue     (u_stripe0.g_lane[0].u_lane.pick_direct),
  .slot_issue       (|u_stripe0.g_lane[0].u_lane.pick),
  .seam_entries     (u_stripe0.g_lane[0].u_lane.entry_valid & u_stripe0.g_lane[0].u_lane.entry_short
                     & (u_stripe0.g_lane[0].u_lane.entry_inner_remote | u_stripe0.g_lane[0].u_lane.entry_outer_remote)),
  .open_streams     (u_stripe0.g_lane[0].u_lane.stream_count),
  .stream_wanted    (|u_stripe0.g_lane[0].u_lane.stream_need),
  .serve_queue      (u_stripe1.u_seam.queue_count),
  .stream_begin     (u_stripe0.g_lane[0].u_lane.seam_req & u_stripe0.g_lane[0].u_lane.seam_gnt),
  .stream_take      (u_stripe0.g_lane[0].u_lane.seam_take),
  .stream_last      (u_stripe0.g_lane[0].u_lane.seam_last),
  .job_held         (u_stripe0.u_pairs.job_full),
  .job_handed       (u_stripe0.u_pairs.handed_any),
  .row_parked       (u_stripe0.u_pairs.park_valid),
  .sched_row        (u_stripe0.u_pairs.row),
  .sched_mask_row   (u_stripe0.u_pairs.mask_row),
  .sched_park_row   (u_stripe0.u_pairs.park_row),
  .unit_idfill_done ({u_stripe3.idfill_done, u_stripe2.idfill_done, u_stripe1.idfill_done, u_stripe0.idfill_done})
);
