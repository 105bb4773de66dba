`timescale 1ns/1ps

module stripe_port_monitor #(
  // must equal the stripe's own LANES, which a netlist no longer carries
  parameter int LANES = 1
) (
  input wire          clk,
  input wire          rst_n,
  input wire  [1:0]   spn_stripe_id,
  input wire  [2:0]   spn_phase,
  input wire          spn_east_active,
  input wire          spn_pt_valid,
  input wire  [9:0]   spn_pt_cell,
  input wire  [15:0]  spn_pt_x,
  input wire  [15:0]  spn_pt_y,
  input wire  [15:0]  spn_pt_z,
  input wire          spn_done,
  input wire  [3:0]   spn_sweeps,
  input wire          spn_pair_valid,
  input wire  [11:0]  spn_pair_a,
  input wire  [11:0]  spn_pair_b,
  input wire          spn_pair_credit,
  input wire          spn_rq_valid,
  input wire  [11:0]  spn_rq_label,
  input wire          spn_rs_valid,
  input wire          spn_id_valid,
  input wire  [2:0]   spn_id_count,
  input wire  [2:0]   spn_id_credit,
  input wire          east_rq_valid,
  input wire  [5:0]   east_rq_row,
  input wire  [10:0]  east_rq_start,
  input wire  [2:0]   east_rq_max,
  input wire          east_rs_valid,
  input wire          east_rs_last,
  input wire          east_rs_credit,
  input wire  [63:0]  east_edge_occ,
  input wire  [63:0]  east_link,
  input wire          west_rq_valid,
  input wire  [5:0]   west_rq_row,
  input wire  [10:0]  west_rq_start,
  input wire  [2:0]   west_rq_max,
  input wire          west_rs_valid,
  input wire  [47:0]  west_rs_data,
  input wire          west_rs_last,
  input wire  [10:0]  west_rs_next,
  input wire          west_rs_credit,
  input wire  [63:0]  west_edge_occ,
  input wire  [127:0] west_edge_cnt,
  input wire          west_lab_valid,
  input wire  [5:0]   west_lab_row,
  input wire  [9:0]   west_lab_label
);
  localparam bit [2:0] IDLE = 3'd0;
  localparam bit [2:0] INGEST = 3'd1;
  localparam bit [2:0] PAIRS = 3'd2;
  localparam bit [2:0] SWEEP = 3'd3;
  localparam bit [2:0] MERGE = 3'd4;
  localparam bit [2:0] IDFILL = 3'd5;
  localparam bit [2:0] EGRESS = 3'd6;
  localparam bit [2:0] CLEAR = 3'd7;

  localparam int SLOTS = 1024;
  localparam int ID_CREDITS = 32;
  localparam int PAIR_CREDITS = 4;
  localparam int QUERIES = 4;
  localparam int SERVE_QUEUE = 8;
  localparam int SERVE_CREDITS = 8;

  // a transfer leaves the stripe two registers after the phase that asked for it, and the phase
  // itself passes a register inside, so a port is judged against the last five phases it saw
  localparam int LAG = 5;

  int errors = 0;
  int rule_count [string];

  // nothing is judged before the first reset reaches the stripe
  bit reset_seen = 0;

  // phase history
  bit [2:0] seen [LAG];
  int       age = 0;
  bit       done_level = 0;

  // points by slot
  int       stored = 0;
  int       older [SLOTS];
  bit [47:0] point [SLOTS];
  bit [9:0] cell_of [SLOTS];
  int       head [64];
  int       edge_count [64];

  // transfers in flight
  int       ids_pushed = 0;
  int       ids_held = 0;
  int       pairs_held = 0;
  bit [23:0] pairs_sent [$];
  int       queries_held = 0;
  int       east_open = 0;
  int       east_buffered = 0;
  bit [5:0] serve_row [$];
  bit [10:0] serve_start [$];
  bit [2:0] serve_max [$];
  int       serve_slot = -1;
  int       serve_beats = 0;
  int       serve_held = 0;
  bit [9:0] west_label [64];
  int       sweeps_seen = -1;

  function automatic bit seen_in(bit [2:0] phase);
    for (int k = 0; k < LAG; k++)
      if (seen[k] == phase)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit settled_in(bit [2:0] low, bit [2:0] high);
    for (int k = 0; k < LAG; k++)
      if (seen[k] < low || seen[k] > high)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void fail(string rule, string detail);
    errors++;
    if (!rule_count.exists(rule))
      rule_count[rule] = 0;
    rule_count[rule]++;
    if (rule_count[rule] <= 3)
      $display("[%0t] ERROR stripe %0d port rule: %s: %s", $time, spn_stripe_id, rule, detail);
  endfunction

  function automatic void clear_tile();
    stored = 0;
    for (int r = 0; r < 64; r++) begin
      head[r] = -1;
      edge_count[r] = 0;
      west_label[r] = {r[5:0], 4'd0};
    end
    ids_pushed = 0;
    ids_held = 0;
    pairs_held = 0;
    pairs_sent.delete();
    queries_held = 0;
    east_open = 0;
    east_buffered = 0;
    serve_row.delete();
    serve_start.delete();
    serve_max.delete();
    serve_slot = -1;
    serve_beats = 0;
    serve_held = 0;
    sweeps_seen = -1;
  endfunction

  initial begin
    for (int k = 0; k < LAG; k++)
      seen[k] = IDLE;
    clear_tile();
  end

  // ingest
  task automatic take_point();
    if (!seen_in(INGEST))
      fail("point outside INGEST", $sformatf("cell %03x", spn_pt_cell));
    if (stored < SLOTS) begin
      point[stored] = {spn_pt_z, spn_pt_y, spn_pt_x};
      cell_of[stored] = spn_pt_cell;
      older[stored] = -1;
      if (spn_pt_cell[3:0] == 4'd0) begin
        older[stored] = head[spn_pt_cell[9:4]];
        head[spn_pt_cell[9:4]] = stored;
        edge_count[spn_pt_cell[9:4]]++;
      end
      stored++;
    end
  endtask

  // result IDs
  task automatic check_ids();
    if (spn_id_valid) begin
      if (!seen_in(EGRESS))
        fail("ID push outside EGRESS", $sformatf("%0d IDs", spn_id_count));
      if (spn_id_count == 3'd0 || spn_id_count > 3'd4)
        fail("ID count not 1 to 4", $sformatf("count %0d", spn_id_count));
      if (ids_pushed + spn_id_count > stored)
        fail("ID push after the last slot", $sformatf("%0d IDs pushed for %0d points", ids_pushed + spn_id_count, stored));
      ids_pushed += spn_id_count;
      ids_held += spn_id_count;
      if (ids_held > ID_CREDITS)
        fail("ID queue overrun", $sformatf("%0d IDs without credit", ids_held));
    end
    ids_held -= spn_id_credit;
  endtask

  // seam label pairs
  task automatic check_pairs();
    bit [23:0] pair;
    if (spn_pair_valid) begin
      pair = {spn_pair_a, spn_pair_b};
      if (!(seen_in(SWEEP) || seen_in(MERGE)))
        fail("seam pair outside SWEEP and MERGE", $sformatf("%03x %03x", spn_pair_a, spn_pair_b));
      if (!spn_east_active)
        fail("seam pair with no east neighbour", $sformatf("%03x %03x", spn_pair_a, spn_pair_b));
      if (spn_pair_a[5:4] != spn_stripe_id || spn_pair_b[5:4] != spn_stripe_id + 2'd1)
        fail("seam pair labels not own and east", $sformatf("%03x %03x", spn_pair_a, spn_pair_b));
      foreach (pairs_sent[k])
        if (pairs_sent[k] == pair)
          fail("seam pair repeats one of the last four", $sformatf("%03x %03x", spn_pair_a, spn_pair_b));
      pairs_sent.push_back(pair);
      if (pairs_sent.size() > 4)
        void'(pairs_sent.pop_front());
      pairs_held++;
      if (pairs_held > PAIR_CREDITS)
        fail("seam pair queue overrun", $sformatf("%0d pairs without credit", pairs_held));
    end
    if (spn_pair_credit)
      pairs_held--;
  endtask

  // root queries
  task automatic check_queries();
    if (spn_rq_valid) begin
      if (!(seen_in(MERGE) || seen_in(IDFILL)))
        fail("root query outside MERGE and IDFILL", $sformatf("label %03x", spn_rq_label));
      if (spn_rq_label[5:4] != spn_stripe_id)
        fail("root query for another stripe's label", $sformatf("label %03x", spn_rq_label));
      queries_held++;
      if (queries_held > QUERIES)
        fail("more than four root queries outstanding", $sformatf("%0d", queries_held));
    end
    if (spn_rs_valid) begin
      if (queries_held == 0)
        fail("root answer with no query outstanding", "");
      queries_held--;
    end
  endtask

  // list requests to the east neighbour
  task automatic check_east();
    if (east_rq_valid) begin
      if (!seen_in(PAIRS))
        fail("list request outside PAIRS", $sformatf("row %0d", east_rq_row));
      if (!spn_east_active)
        fail("list request to an inactive neighbour", $sformatf("row %0d", east_rq_row));
      if (!east_edge_occ[east_rq_row])
        fail("list request for an empty cell", $sformatf("row %0d", east_rq_row));
      if (east_rq_start[10] && east_rq_start[9:0] != 10'd0)
        fail("list request start malformed", $sformatf("start %03x", east_rq_start));
      if (spn_phase == PAIRS && done_level)
        fail("list request after PAIRS done", $sformatf("row %0d", east_rq_row));
      if (east_rq_max > 3'd4)
        fail("list request count above 4", $sformatf("max %0d", east_rq_max));
      east_open++;
      if (east_open > 4 * LANES)
        fail("more than four list requests a lane outstanding", $sformatf("%0d open", east_open));
    end
    if (east_rs_valid && !seen_in(PAIRS))
      fail("list beat after PAIRS", $sformatf("%0d open", east_open));
    if (east_rs_valid) begin
      if (east_open == 0)
        fail("list beat with no request open", "");
      else if (east_rs_last)
        east_open--;
      east_buffered++;
    end
    if (east_rs_credit) begin
      if (east_buffered == 0)
        fail("list credit for no beat", "");
      else
        east_buffered--;
    end
  endtask

  // lists served to the west neighbour
  task automatic check_west();
    bit ended;
    bit counted;
    if (west_rq_valid) begin
      if (west_rq_max > 3'd4)
        fail("served request count above 4", $sformatf("max %0d", west_rq_max));
      serve_row.push_back(west_rq_row);
      serve_start.push_back(west_rq_start);
      serve_max.push_back(west_rq_max);
      if (serve_row.size() > SERVE_QUEUE)
        fail("more than eight list requests queued", $sformatf("%0d", serve_row.size()));
    end
    if (west_rs_valid) begin
      serve_held++;
      if (serve_held > SERVE_CREDITS)
        fail("list beats beyond the receive buffer", $sformatf("%0d without credit", serve_held));
      if (serve_row.size() == 0) begin
        fail("list beat with no request queued", "");
      end else begin
        if (serve_beats == 0)
          serve_slot = serve_start[0][10] ? head[serve_row[0]] : int'(serve_start[0][9:0]);
        if (serve_slot < 0 || serve_slot >= stored || cell_of[serve_slot] != {serve_row[0], 4'd0}) begin
          fail("list beat beyond the list", $sformatf("row %0d beat %0d", serve_row[0], serve_beats));
          ended = 1'b1;
        end else begin
          if (west_rs_data != point[serve_slot])
            fail("list beat not the list's point", $sformatf("row %0d beat %0d slot %0d: %012x, expected %012x",
                 serve_row[0], serve_beats, serve_slot, west_rs_data, point[serve_slot]));
          serve_slot = older[serve_slot];
          ended = (serve_slot < 0);
        end
        serve_beats++;
        counted = (serve_max[0] != 3'd0) && (serve_beats == serve_max[0]);
        if (west_rs_last) begin
          if (!ended && !counted)
            fail("list end mark early", $sformatf("row %0d after %0d beats", serve_row[0], serve_beats));
          if (ended && !west_rs_next[10])
            fail("list end without the end flag", $sformatf("row %0d next %03x", serve_row[0], west_rs_next));
          if (!ended && west_rs_next != {1'b0, serve_slot[9:0]})
            fail("list resume slot wrong", $sformatf("row %0d next %03x, expected slot %0d", serve_row[0], west_rs_next, serve_slot));
          void'(serve_row.pop_front());
          void'(serve_start.pop_front());
          void'(serve_max.pop_front());
          serve_beats = 0;
        end else if (ended || counted) begin
          fail("list beat after the end without an end mark", $sformatf("row %0d beat %0d", serve_row[0], serve_beats));
        end
      end
    end
    if (west_rs_credit)
      serve_held--;
  endtask

  // edge state and labels
  task automatic check_edge();
    bit [63:0] occupied;
    bit [127:0] counts;
    for (int r = 0; r < 64; r++) begin
      occupied[r] = (edge_count[r] != 0);
      counts[2*r +: 2] = (edge_count[r] > 3) ? 2'd3 : edge_count[r][1:0];
    end
    if (settled_in(PAIRS, EGRESS) && (west_edge_occ != occupied || west_edge_cnt != counts))
      fail("edge state not the column-0 cells after INGEST", $sformatf("occupancy %016x, expected %016x", west_edge_occ, occupied));
    if (settled_in(SWEEP, EGRESS) && (east_link & ~east_edge_occ) != 64'd0)
      fail("seam link to an empty cell", $sformatf("links %016x, occupancy %016x", east_link, east_edge_occ));
    if (west_lab_valid) begin
      if (!seen_in(SWEEP))
        fail("edge label outside SWEEP", $sformatf("row %0d", west_lab_row));
      if (edge_count[west_lab_row] == 0)
        fail("edge label of an empty cell", $sformatf("row %0d", west_lab_row));
      if (west_lab_label >= west_label[west_lab_row])
        fail("edge label not below the last one", $sformatf("row %0d label %03x after %03x", west_lab_row, west_lab_label, west_label[west_lab_row]));
      west_label[west_lab_row] = west_lab_label;
    end
  endtask

  // idle ports after the clear
  task automatic check_quiet();
    if (spn_pair_valid || spn_rq_valid || spn_id_valid || east_rq_valid || west_rs_valid || west_lab_valid)
      fail("port valid after the clear", $sformatf("pair %b query %b ID %b request %b beat %b label %b",
           spn_pair_valid, spn_rq_valid, spn_id_valid, east_rq_valid, west_rs_valid, west_lab_valid));
    if (west_edge_occ != 64'd0 || west_edge_cnt != 128'd0 || east_link != 64'd0)
      fail("edge state after the clear", $sformatf("occupancy %016x links %016x", west_edge_occ, east_link));
  endtask

  // phase done
  task automatic check_done();
    if (age >= 3 && spn_phase >= PAIRS) begin
      if (done_level && !spn_done)
        fail("phase done fell within its phase", $sformatf("phase %0d", spn_phase));
      if (spn_done && !done_level) begin
        done_level = 1'b1;
        case (spn_phase)
          IDFILL:
            if (queries_held != 0)
              fail("IDFILL done with root queries unanswered", $sformatf("%0d out", queries_held));
          EGRESS:
            if (ids_pushed != stored)
              fail("EGRESS done with the IDs pushed not one for each point", $sformatf("%0d IDs for %0d points", ids_pushed, stored));
          default: ;
        endcase
      end
    end
    if (age >= 3 && spn_phase == MERGE && spn_done && spn_pair_valid)
      fail("seam pair with MERGE done", $sformatf("%03x %03x", spn_pair_a, spn_pair_b));
    if (spn_phase == IDFILL && seen[1] == MERGE && pairs_held != 0)
      fail("IDFILL began with seam pair credits out", $sformatf("%0d out", pairs_held));
    if (stored != 0 && settled_in(MERGE, EGRESS)) begin
      if (spn_sweeps == 4'd0)
        fail("no sweep counted in an active stripe", "");
      if (sweeps_seen >= 0 && spn_sweeps != sweeps_seen[3:0])
        fail("sweep count changed after SWEEP", $sformatf("%0d after %0d", spn_sweeps, sweeps_seen));
      sweeps_seen = spn_sweeps;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      for (int k = 0; k < LAG; k++)
        seen[k] = IDLE;
      age = 0;
      done_level = 1'b0;
      clear_tile();
    end else if (reset_seen) begin
      for (int k = LAG - 1; k > 0; k--)
        seen[k] = seen[k - 1];
      seen[0] = spn_phase;
      if (seen[0] != seen[1]) begin
        age = 0;
        done_level = 1'b0;
        if (spn_phase == IDLE || spn_phase == INGEST && seen[1] == IDLE)
          clear_tile();
      end else begin
        age++;
      end

      if (spn_pt_valid)
        take_point();
      check_ids();
      check_pairs();
      check_queries();
      check_east();
      check_west();
      check_edge();
      check_done();
      if (settled_in(IDLE, IDLE))
        check_quiet();
    end
  end

  // a bench that ends on its own verdict line reports first, so the final block stays quiet
  bit reported = 0;

  function automatic void report();
    foreach (rule_count[rule])
      if (rule_count[rule] > 3)
        $display("ERROR stripe %0d port rule: %s: %0d times in all", spn_stripe_id, rule, rule_count[rule]);
    if (!reset_seen)
      $display("PORT MONITOR FAIL stripe %0d, never reset", spn_stripe_id);
    else if (errors == 0)
      $display("PORT MONITOR PASS stripe %0d", spn_stripe_id);
    else
      $display("PORT MONITOR FAIL stripe %0d, %0d errors", spn_stripe_id, errors);
    reported = 1;
  endfunction

  final
    if (!reported)
      report();
endmodule

