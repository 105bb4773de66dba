  // Start buffer schedule at the east edge (stripe bench only)
  //
  // A cycle model of one lane's start buffers, written from the Pair test section of the
  // specification (start buffers, start walkers, seam streams and the subsection "Start buffer
  // cycles at the ports"), that gives the cycle of every east request of a tile whose jobs are all
  // short. It reads only stripe 1's ports: the points that arrive in INGEST (their slots, so their
  // banks and list order), the east neighbour's edge counts, and the beats that the east neighbour
  // sends back, whose timing is the neighbour's own serving delay (R at the port). From those it
  // forms the jobs in the scheduler's order, enters one a cycle into eight start buffers, starts the
  // two start walkers and the streams, issues one pair a cycle by the buffers' rules, and gives the
  // cycle and row of each east request, which the bench then holds to the ports' requests.
  //
  // Its scope: one lane, every list of two points (no slot job, and no one-point list, whose kept
  // lists and shared inner points are not modelled), no hit (no pair within the link distance), no
  // other reader of the point banks in PAIRS (no west request), and a scheduler that always has the
  // next job formed once its first job is out. The model checks the first two and fails a tile
  // outside them; the others hold by the construction of the tile that uses it. The anchor is the
  // first east request: its job entered its start buffer three cycles before it, and the jobs before
  // it one a cycle before that.

  bit     sb_on = 1'b0;
  int     sb_slots [int][$];   // local cell {row, col} -> slots, newest first
  int     sb_arrivals = 0;
  bit     sb_edge_taken = 1'b0;
  logic [63:0]  sb_east_occ;
  logic [127:0] sb_east_cnt;
  longint sb_req_cycle [$];
  int     sb_req_row [$];
  longint sb_beat_cycle [$];
  bit     sb_beat_last [$];

  task automatic sb_begin();
    sb_slots.delete();
    sb_arrivals = 0;
    sb_edge_taken = 1'b0;
    sb_req_cycle.delete();
    sb_req_row.delete();
    sb_beat_cycle.delete();
    sb_beat_last.delete();
    sb_on = 1'b1;
  endtask

  always @(negedge clk)
    if (sb_on) begin
      if (stripe1_spn_phase === 3'd1 && stripe1_spn_pt_valid === 1'b1) begin
        sb_slots[int'(stripe1_spn_pt_cell)].push_front(sb_arrivals);
        sb_arrivals++;
      end
      // the east neighbour's edge state as the scheduler reads it, taken at the first east request
      if (stripe1_spn_phase === 3'd2 && !sb_edge_taken && stripe1_east_rq_valid === 1'b1) begin
        sb_east_occ = stripe1_east_edge_occ;
        sb_east_cnt = stripe1_east_edge_cnt;
        sb_edge_taken = 1'b1;
      end
      if (stripe1_east_rq_valid === 1'b1) begin
        sb_req_cycle.push_back(cycle);
        sb_req_row.push_back(int'(stripe1_east_rq_row));
      end
      if (stripe1_east_rs_valid === 1'b1) begin
        sb_beat_cycle.push_back(cycle);
        sb_beat_last.push_back(stripe1_east_rs_last === 1'b1);
      end
    end

  // The model. bench_fault "start_buffers" leaves out the rule that a buffer with a pair in the
  // first three stages is passed over, to see the check fail on a wrong expectation.
  task automatic sb_check(input string what);
    // jobs in the scheduler's order
    int     j_ci [$], j_co [$], j_row [$];
    bit     j_in_far [$], j_out_far [$];
    int     j_in_cell [$], j_out_cell [$];
    // job state
    longint j_enter [$], j_done [$], j_last_issue [$], j_ready_from_in [$], j_ready_from_out [$];
    int     j_in_got [$], j_out_got [$], j_pairs [$];
    bit     j_in_started [$], j_out_started [$], j_asked [$];
    // walkers: 0 inner, 1 outer
    int     w_job [2], w_k [2], w_n [2];
    int     w_list [2][$];
    // streams in request order
    int     stream_job [$];
    int     open_streams;
    int     pred_row [$];
    longint pred_cycle [$];
    int     beat;
    int     jobs, next_job, present, pick, spread_any, wrong;
    longint c, anchor, last_dispatch, limit;
    bit     freed_now, scope_ok, no_passing;
    int     own, other, cnt_own, cnt_other, bank_inner;
    string  scope;

    sb_on = 1'b0;
    no_passing = (bench_fault == "start_buffers");
    scope_ok = 1'b1;
    scope = "";
    if (LANES != 1) begin
      scope_ok = 1'b0;
      scope = "more than one lane";
    end
    if (!sb_edge_taken || sb_req_cycle.size() == 0) begin
      scope_ok = 1'b0;
      scope = "no PAIRS phase or no east request seen";
    end

    // jobs: each row in order; in a row each occupied cell from column 0 to 15 with E, SW, S and SE,
    // then E', SE' and NE' of column 15 (Pair test); inner list the lower count, the own cell on a tie
    for (int row = 0; row < 64 && scope_ok; row++) begin
      for (int col = 0; col < 16; col++) begin
        own = row * 16 + col;
        if (!sb_slots.exists(own))
          continue;
        for (int dir = 0; dir < 4; dir++) begin
          int r2, c2;
          r2 = (dir == 0) ? row : row + 1;
          c2 = (dir == 0) ? col + 1 : (dir == 1) ? col - 1 : (dir == 2) ? col : col + 1;
          if (r2 > 63 || c2 < 0 || c2 > 15)
            continue;
          other = r2 * 16 + c2;
          if (!sb_slots.exists(other))
            continue;
          cnt_own = sb_slots[own].size() > 3 ? 3 : sb_slots[own].size();
          cnt_other = sb_slots[other].size() > 3 ? 3 : sb_slots[other].size();
          j_in_far.push_back(1'b0);
          j_out_far.push_back(1'b0);
          j_in_cell.push_back(cnt_other < cnt_own ? other : own);
          j_out_cell.push_back(cnt_other < cnt_own ? own : other);
          j_ci.push_back(cnt_other < cnt_own ? cnt_other : cnt_own);
          j_co.push_back(cnt_other < cnt_own ? cnt_own : cnt_other);
          j_row.push_back(-1);
        end
      end
      own = row * 16 + 15;
      if (sb_slots.exists(own)) begin
        for (int dir = 0; dir < 3; dir++) begin
          int r2;
          r2 = (dir == 0) ? row : (dir == 1) ? row + 1 : row - 1;
          if (r2 < 0 || r2 > 63 || sb_east_occ[r2] !== 1'b1)
            continue;
          cnt_own = sb_slots[own].size() > 3 ? 3 : sb_slots[own].size();
          cnt_other = int'(sb_east_cnt[2*r2 +: 2]);
          j_in_far.push_back(cnt_other < cnt_own);
          j_out_far.push_back(!(cnt_other < cnt_own));
          j_in_cell.push_back(cnt_other < cnt_own ? -1 : own);
          j_out_cell.push_back(cnt_other < cnt_own ? own : -1);
          j_ci.push_back(cnt_other < cnt_own ? cnt_other : cnt_own);
          j_co.push_back(cnt_other < cnt_own ? cnt_own : cnt_other);
          j_row.push_back(r2);
        end
      end
    end
    jobs = j_ci.size();
    for (int j = 0; j < jobs && scope_ok; j++)
      if (j_ci[j] != 2 || j_co[j] != 2) begin
        scope_ok = 1'b0;
        scope = $sformatf("job %0d has counts %0d and %0d, not both 2", j, j_ci[j], j_co[j]);
      end
    // the first request is the first job's with a list across the seam, three cycles after it entered
    first_far: for (int j = 0; j < jobs; j++)
      if (j_in_far[j] || j_out_far[j]) begin
        anchor = sb_req_cycle.size() > 0 ? sb_req_cycle[0] - 3 - j : 0;
        break;
      end

    if (!scope_ok) begin
      fail($sformatf("%s: start buffer schedule: the tile lies outside the model (%s)", what, scope));
      return;
    end

    for (int j = 0; j < jobs; j++) begin
      j_enter.push_back(-1);
      j_done.push_back(-1);
      j_last_issue.push_back(-100);
      j_ready_from_in.push_back(-1);
      j_ready_from_out.push_back(-1);
      j_in_got.push_back(0);
      j_out_got.push_back(0);
      j_pairs.push_back(0);
      j_in_started.push_back(j_in_far[j]);
      j_out_started.push_back(j_out_far[j]);
      j_asked.push_back(!(j_in_far[j] || j_out_far[j]));
    end
    for (int w = 0; w < 2; w++) begin
      w_job[w] = -1;
      w_k[w] = 0;
      w_n[w] = 0;
      w_list[w].delete();
    end
    open_streams = 0;
    beat = 0;
    next_job = 0;
    last_dispatch = anchor - 1;
    limit = anchor + 100 * jobs + 1000;

    for (c = anchor; c < limit; c++) begin
      // pair issue: ready jobs (every point in before this cycle), those with no pair in the
      // pipeline's first three stages first, oldest first; one pair a cycle
      freed_now = 1'b0;
      spread_any = 0;
      pick = -1;
      for (int j = 0; j < next_job; j++)
        if (j_done[j] < 0 && j_in_got[j] == j_ci[j] && j_out_got[j] == j_co[j] && j_ready_from_in[j] <= c &&
            j_ready_from_out[j] <= c && !(c - j_last_issue[j] <= 3))
          spread_any = 1;
      for (int j = 0; j < next_job && pick < 0; j++)
        if (j_done[j] < 0 && j_in_got[j] == j_ci[j] && j_out_got[j] == j_co[j] && j_ready_from_in[j] <= c &&
            j_ready_from_out[j] <= c && (no_passing || !spread_any || !(c - j_last_issue[j] <= 3)))
          pick = j;
      if (pick >= 0) begin
        j_pairs[pick]++;
        j_last_issue[pick] = c;
        if (j_pairs[pick] == j_ci[pick] * j_co[pick]) begin
          j_done[pick] = c;
          freed_now = 1'b1;
        end
      end
      // entry: one job a cycle into a free start buffer, or into the one that issues its last pair
      present = 0;
      for (int j = 0; j < next_job; j++)
        if (j_done[j] < 0 || j_done[j] >= c)
          present++;
      if (next_job < jobs && c > last_dispatch && (present < 8 || freed_now)) begin
        j_enter[next_job] = c;
        last_dispatch = c;
        next_job++;
      end
      // start walkers: a free walker (its last read granted) starts the oldest job's list that has
      // waited a cycle in its buffer; the inner walker's read comes first at the banks, and the outer
      // walker's read is refused in a cycle in which the inner one reads the same bank (slot mod 4)
      bank_inner = -1;
      for (int w = 0; w < 2; w++) begin
        if (w_k[w] == w_n[w]) begin
          w_job[w] = -1;
          for (int j = 0; j < next_job && w_job[w] < 0; j++)
            if (j_enter[j] < c && j_done[j] < 0 && !(w == 0 ? j_in_started[j] : j_out_started[j]))
              w_job[w] = j;
          if (w_job[w] >= 0) begin
            if (w == 0)
              j_in_started[w_job[w]] = 1'b1;
            else
              j_out_started[w_job[w]] = 1'b1;
            w_list[w] = sb_slots[w == 0 ? j_in_cell[w_job[w]] : j_out_cell[w_job[w]]];
            w_k[w] = 0;
            w_n[w] = w == 0 ? j_ci[w_job[w]] : j_co[w_job[w]];
          end
        end
        if (w_job[w] >= 0 && w_k[w] < w_n[w]) begin
          if (w == 0 || bank_inner != w_list[w][w_k[w]] % 4) begin
            if (w == 0) begin
              bank_inner = w_list[w][w_k[w]] % 4;
              j_in_got[w_job[w]]++;
              j_ready_from_in[w_job[w]] = c + 2;
            end else begin
              j_out_got[w_job[w]]++;
              j_ready_from_out[w_job[w]] = c + 2;
            end
            w_k[w]++;
          end
        end
      end
      // streams: the oldest job that has waited a cycle for its stream asks while fewer than four are
      // open; the request is at the port two cycles later
      if (open_streams < 4)
        for (int j = 0; j < next_job; j++)
          if (j_enter[j] < c && j_done[j] < 0 && !j_asked[j]) begin
            j_asked[j] = 1'b1;
            stream_job.push_back(j);
            open_streams++;
            pred_cycle.push_back(c + 2);
            pred_row.push_back(j_row[j]);
            break;
          end
      // beats: a beat at the port lands in its start buffer two cycles later, in request order; the
      // stream is no longer open from the cycle after its last point lands
      while (beat < sb_beat_cycle.size() && sb_beat_cycle[beat] + 2 == c) begin
        if (stream_job.size() == 0) begin
          fail($sformatf("%s: start buffer schedule: an east beat at cycle %0d with no stream open in the model",
                         what, sb_beat_cycle[beat]));
          return;
        end
        if (j_in_far[stream_job[0]]) begin
          j_in_got[stream_job[0]]++;
          j_ready_from_in[stream_job[0]] = c + 1;
        end else begin
          j_out_got[stream_job[0]]++;
          j_ready_from_out[stream_job[0]] = c + 1;
        end
        if (sb_beat_last[beat]) begin
          void'(stream_job.pop_front());
          open_streams--;
        end
        beat++;
      end
      if (next_job == jobs) begin
        bit all_done;
        all_done = 1'b1;
        for (int j = 0; j < jobs; j++)
          if (j_done[j] < 0)
            all_done = 1'b0;
        if (all_done)
          break;
      end
    end
    if (c >= limit) begin
      fail($sformatf("%s: start buffer schedule: the model did not finish its %0d jobs", what, jobs));
      return;
    end

    wrong = 0;
    if (pred_cycle.size() != sb_req_cycle.size()) begin
      fail($sformatf("%s: start buffer schedule: %0d east requests seen, %0d expected", what, sb_req_cycle.size(),
                     pred_cycle.size()));
      wrong++;
    end
    for (int k = 0; k < pred_cycle.size() && k < sb_req_cycle.size(); k++)
      if (pred_cycle[k] != sb_req_cycle[k] || pred_row[k] != sb_req_row[k]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: start buffer schedule: east request %0d for row %0d %0d cycles after the first, expected row %0d %0d cycles after it",
                         what, k, sb_req_row[k], sb_req_cycle[k] - sb_req_cycle[0], pred_row[k],
                         pred_cycle[k] - sb_req_cycle[0]));
      end
    if (wrong == 0)
      note($sformatf("%s: start buffer schedule: %0d jobs, all %0d east requests at their expected cycles and rows",
                     what, jobs, pred_cycle.size()));
  endtask
