module stripe_pairs #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 start,
  input  wire                 clear,
  output wire                 done,
  input  wire                 east_active,

  output wire [5:0]           occ_row,
  input  wire [15:0]          occ_bits,
  input  wire [63:0]          east_edge_occ,
  input  wire [127:0]         east_edge_cnt,

  output wire                 lab_req,
  output wire [5:0]           lab_row,
  input  wire                 lab_gnt,
  input  wire [191:0]         lab_rdata,

  output wire                 cb_req,
  output wire                 cb_we,
  output wire [7:0]           cb_addr,
  output wire [127:0]         cb_wdata,
  input  wire                 cb_gnt,

  output wire [LANES-1:0]     job_valid,
  input  wire [LANES-1:0]     job_ready,
  output wire [3:0]           job_tag,
  output wire [9:0]           job_inner_head,
  output wire [1:0]           job_inner_count,
  output wire                 job_inner_remote,
  output wire [9:0]           job_outer_head,
  output wire [1:0]           job_outer_count,
  output wire                 job_outer_remote,
  output wire [5:0]           job_remote_row,
  input  wire [LANES-1:0]     result_valid,
  input  wire [LANES-1:0]     result_link,
  input  wire [4*LANES-1:0]   result_tag,

  output wire [63:0]          link_e,
  output wire [63:0]          link_se,
  output wire [63:0]          link_ne,
  output wire [63:0]          east_link
);

  // rows of pair bits kept at once, so dispatch runs up to PAIR_ROWS - 2 rows ahead of the mask writes
  localparam SLOT_BITS = 3;
  localparam PAIR_ROWS = 1 << SLOT_BITS;

  localparam [1:0] DIR_E   = 2'd0;
  localparam [1:0] DIR_SW  = 2'd1;
  localparam [1:0] DIR_S   = 2'd2;
  localparam [1:0] DIR_SE  = 2'd3;
  localparam [1:0] SEAM_E  = 2'd0;
  localparam [1:0] SEAM_SE = 2'd1;
  localparam [1:0] SEAM_NE = 2'd2;

  integer i;
  integer k;

  reg         running;
  reg         finished;
  reg  [6:0]  row;
  reg         loaded;
  reg  [66:0] pending;
  reg  [1:0]  heads_written;
  reg  [6:0]  head_row;
  reg  [6:0]  mask_row;

  // label row window: rows row, row+1, row+2
  reg  [191:0] window_label [0:2];
  reg  [15:0]  window_occ   [0:2];
  reg  [1:0]   window_count;
  reg  [6:0]   read_row;
  reg          read_pending;
  reg  [5:0]   read_row_q;

  wire advance;

  assign lab_req = running & ~read_row[6] & ((window_count + {1'b0, read_pending}) < 2'd3);
  assign lab_row = read_row[5:0];
  assign occ_row = read_row_q;

  wire [1:0] kept = window_count - {1'b0, advance};

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= lab_req & lab_gnt;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      read_row <= 7'd0;
    end else if (lab_req & lab_gnt) begin
      read_row   <= read_row + 7'd1;
      read_row_q <= read_row[5:0];
    end
  end

  always @(posedge clk) begin
    if (start | clear) begin
      window_count <= 2'd0;
    end else begin
      window_count <= kept + {1'b0, read_pending};
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      window_label[0] <= window_label[1];
      window_label[1] <= window_label[2];
      window_occ[0]   <= window_occ[1];
      window_occ[1]   <= window_occ[2];
    end
    for (k = 0; k < 3; k = k + 1) begin
      if (read_pending & (kept == k[1:0])) begin
        window_label[k] <= lab_rdata;
        window_occ[k]   <= occ_bits;
      end
    end
  end

  // current rows
  wire         last_row  = (row[5:0] == 6'd63);
  wire         first_row = (row[5:0] == 6'd0);
  wire [191:0] here      = window_label[0];
  wire [191:0] below     = window_label[1];
  wire [15:0]  occ_here  = window_occ[0];
  wire [15:0]  occ_below = last_row ? 16'd0 : window_occ[1];
  wire         rows_in   = (window_count[1] | ((window_count != 2'd0) & last_row));

  wire [5:0]   row_down  = row[5:0] + 6'd1;
  wire [5:0]   row_up    = row[5:0] - 6'd1;
  wire         seam_cell = occ_here[15] & east_active;
  wire         east_e    = seam_cell & east_edge_occ[row[5:0]];
  wire         east_s    = seam_cell & ~last_row & east_edge_occ[row_down];
  wire         east_n    = seam_cell & ~first_row & east_edge_occ[row_up];

  // candidate pairs, four per cell in cell order, then the seam pairs
  function [66:0] pair_candidates(input [15:0] upper, input [15:0] lower, input [2:0] seam);
    integer c;
    begin
      pair_candidates = 67'd0;
      for (c = 0; c < 16; c = c + 1) begin
        if (c < 15) begin
          pair_candidates[4*c]   = upper[c] & upper[c+1];
          pair_candidates[4*c+3] = upper[c] & lower[c+1];
        end
        if (c > 0) begin
          pair_candidates[4*c+1] = upper[c] & lower[c-1];
        end
        pair_candidates[4*c+2] = upper[c] & lower[c];
      end
      pair_candidates[66:64] = seam;
    end
  endfunction

  wire [66:0] candidates = pair_candidates(occ_here, occ_below, {east_n, east_s, east_e});

  // next row's candidates, loaded with the row change when its rows are already in the window
  wire         next_last  = (row[5:0] == 6'd62);
  wire [5:0]   row_next2  = row[5:0] + 6'd2;
  wire [15:0]  occ_next   = window_occ[1];
  wire [15:0]  occ_after  = next_last ? 16'd0 : window_occ[2];
  wire         seam_next  = occ_next[15] & east_active;
  wire         next_e     = seam_next & east_edge_occ[row_down];
  wire         next_s     = seam_next & ~next_last & east_edge_occ[row_next2];
  wire         next_n     = seam_next & east_edge_occ[row[5:0]];
  wire [66:0]  candidates_next = pair_candidates(occ_next, occ_after, {next_n, next_s, next_e});
  wire         next_in    = (window_count == 2'd3) | (next_last & window_count[1]);

  // job register
  reg         job_full;
  reg  [9:0]  job_inner;
  reg  [1:0]  job_count;
  reg         job_inner_far;
  reg  [9:0]  job_outer;
  reg  [1:0]  job_outer_size;
  reg         job_outer_far;
  reg  [5:0]  job_far_row;
  reg  [5:0]  job_row;
  reg  [6:0]  job_index;

  wire [LANES-1:0] handed;
  wire             handed_any = |handed;

  wire [66:0] choice   = pending & ~(pending - 67'd1);
  wire        dispatch = running & loaded & (pending != 67'd0) & (~job_full | handed_any);

  reg  [11:0] own_field;
  reg  [11:0] near_field;
  reg  [1:0]  far_count;
  reg  [5:0]  far_row;
  reg  [3:0]  pick_cell;
  reg  [1:0]  pick_dir;
  reg         pick_far;

  always @(*) begin
    own_field  = 12'd0;
    near_field = 12'd0;
    pick_cell  = 4'd0;
    pick_dir   = DIR_E;
    for (i = 0; i < 16; i = i + 1) begin
      if (|choice[4*i +: 4]) begin
        own_field = here[12*i +: 12];
        pick_cell = i[3:0];
      end
      if (i < 15) begin
        if (choice[4*i]) begin
          near_field = here[12*(i+1) +: 12];
          pick_dir   = DIR_E;
        end
        if (choice[4*i+3]) begin
          near_field = below[12*(i+1) +: 12];
          pick_dir   = DIR_SE;
        end
      end
      if (i > 0) begin
        if (choice[4*i+1]) begin
          near_field = below[12*(i-1) +: 12];
          pick_dir   = DIR_SW;
        end
      end
      if (choice[4*i+2]) begin
        near_field = below[12*i +: 12];
        pick_dir   = DIR_S;
      end
    end
    pick_far  = |choice[66:64];
    far_count = 2'd0;
    far_row   = row[5:0];
    if (choice[64]) begin
      far_count = east_edge_cnt[2*row[5:0] +: 2];
      pick_dir  = SEAM_E;
    end
    if (choice[65]) begin
      far_count = east_edge_cnt[2*row_down +: 2];
      far_row   = row_down;
      pick_dir  = SEAM_SE;
    end
    if (choice[66]) begin
      far_count = east_edge_cnt[2*row_up +: 2];
      far_row   = row_up;
      pick_dir  = SEAM_NE;
    end
    if (pick_far) begin
      own_field  = here[12*15 +: 12];
      pick_cell  = 4'd15;
      near_field = {far_count, 10'd0};
    end
  end

  // the cell with fewer points is the inner list, ties keep the own cell inner
  wire swap = (near_field[11:10] < own_field[11:10]);

  always @(posedge clk) begin
    if (!rst_n) begin
      job_full <= 1'b0;
    end else if (start | clear) begin
      job_full <= 1'b0;
    end else if (dispatch) begin
      job_full <= 1'b1;
    end else if (handed_any) begin
      job_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (dispatch) begin
      job_inner     <= swap ? near_field[9:0] : own_field[9:0];
      job_count     <= swap ? near_field[11:10] : own_field[11:10];
      job_inner_far <= swap & pick_far;
      job_outer     <= swap ? own_field[9:0] : near_field[9:0];
      job_outer_size <= swap ? own_field[11:10] : near_field[11:10];
      job_outer_far <= ~swap & pick_far;
      job_far_row   <= far_row;
      job_row       <= row[5:0];
      job_index     <= pick_far ? {5'b10000, pick_dir} : {1'b0, pick_cell, pick_dir};
    end
  end

  // lane contexts, sixteen per lane
  reg  [15:0] context_busy [0:LANES-1];
  reg  [5:0]  context_row   [0:16*LANES-1];
  reg  [6:0]  context_index [0:16*LANES-1];

  reg  [LANES-1:0] lane_pick;
  reg              found;
  always @(*) begin
    lane_pick = {LANES{1'b0}};
    found     = 1'b0;
    for (i = 0; i < LANES; i = i + 1) begin
      if (~found & job_ready[i] & (context_busy[i] != 16'hffff)) begin
        lane_pick[i] = 1'b1;
        found        = 1'b1;
      end
    end
  end

  reg [3:0] pick_tag;
  always @(*) begin
    pick_tag = 4'd0;
    for (i = 0; i < LANES; i = i + 1) begin
      if (lane_pick[i]) begin
        for (k = 15; k >= 0; k = k - 1) begin
          if (~context_busy[i][k]) begin
            pick_tag = k[3:0];
          end
        end
      end
    end
  end

  assign handed           = job_full ? lane_pick : {LANES{1'b0}};
  assign job_valid        = handed;
  assign job_tag          = pick_tag;
  assign job_inner_head   = job_inner;
  assign job_inner_count  = job_count;
  assign job_inner_remote = job_inner_far;
  assign job_outer_head   = job_outer;
  assign job_outer_count  = job_outer_size;
  assign job_outer_remote = job_outer_far;
  assign job_remote_row   = job_far_row;

  // results
  reg  [LANES-1:0] result_seen;
  reg  [LANES-1:0] result_linked;
  reg  [4*LANES-1:0] result_which;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_seen <= {LANES{1'b0}};
    end else begin
      result_seen <= result_valid;
    end
  end

  always @(posedge clk) begin
    if (|result_valid) begin
      result_linked <= result_link;
      result_which  <= result_tag;
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < LANES; k = k + 1) begin
      if (!rst_n) begin
        context_busy[k] <= 16'h0000;
      end else if (start | clear) begin
        context_busy[k] <= 16'h0000;
      end else begin
        if (handed[k]) begin
          context_busy[k][pick_tag] <= 1'b1;
        end
        if (result_valid[k]) begin
          context_busy[k][result_tag[4*k +: 4]] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < LANES; k = k + 1) begin
      if (handed[k]) begin
        context_row[{k[27:0], pick_tag}]   <= job_row;
        context_index[{k[27:0], pick_tag}] <= job_index;
      end
    end
  end

  // link recording: one bit per tested pair, kept by the row of its own cell
  reg  [63:0]  pair_set [0:PAIR_ROWS-1];
  reg  [63:0]  seam_e;
  reg  [63:0]  seam_s;
  reg  [63:0]  seam_n;
  reg  [63:0]  seam_e_set;
  reg  [63:0]  seam_s_set;
  reg  [63:0]  seam_n_set;
  reg  [5:0]   link_row;
  reg  [6:0]   link_index;
  reg          link_parked;
  reg  [63:0]  park_set;

  // parked row
  // A long job holds its row's mask word, and with it the window of pair
  // rows. Once the window is full, that row and the next leave the ring: the
  // pair bits of the row above, the row itself and the row below are kept
  // here, both mask words are skipped in order and written when the row's
  // last job returns. Only one row is parked at a time.
  reg          park_valid;
  reg  [5:0]   park_row;
  reg  [63:0]  park_above;
  reg  [63:0]  park_here;
  reg  [63:0]  park_below;
  reg          park_skipped;
  reg          park_second;

  always @(*) begin
    for (k = 0; k < PAIR_ROWS; k = k + 1) begin
      pair_set[k] = 64'd0;
    end
    seam_e_set = 64'd0;
    seam_s_set = 64'd0;
    seam_n_set = 64'd0;
    park_set   = 64'd0;
    for (i = 0; i < LANES; i = i + 1) begin
      link_row    = context_row[{i[27:0], result_which[4*i +: 4]}];
      link_index  = context_index[{i[27:0], result_which[4*i +: 4]}];
      link_parked = park_valid & (link_row == park_row);
      if (result_seen[i] & result_linked[i]) begin
        for (k = 0; k < PAIR_ROWS; k = k + 1) begin
          if (~link_index[6] & ~link_parked & (link_row[SLOT_BITS-1:0] == k[SLOT_BITS-1:0])) begin
            pair_set[k][link_index[5:0]] = 1'b1;
          end
        end
        if (~link_index[6] & link_parked) begin
          park_set[link_index[5:0]] = 1'b1;
        end
        if (link_index == {5'b10000, SEAM_E}) begin
          seam_e_set[link_row] = 1'b1;
        end
        if (link_index == {5'b10000, SEAM_SE}) begin
          seam_s_set[link_row] = 1'b1;
        end
        if (link_index == {5'b10000, SEAM_NE}) begin
          seam_n_set[link_row] = 1'b1;
        end
      end
    end
  end

  // mask word of a row goes out once no job of that row is left
  // A tag is free from the cycle after its result, while the result's link
  // bit is recorded only in that cycle, so the registered result holds the row too.
  reg row_busy;
  reg row_seen;
  always @(*) begin
    row_busy = job_full & (job_row == mask_row[5:0]);
    row_seen = 1'b0;
    for (i = 0; i < LANES; i = i + 1) begin
      if (result_seen[i] & (context_row[{i[27:0], result_which[4*i +: 4]}] == mask_row[5:0])) begin
        row_busy = 1'b1;
        row_seen = 1'b1;
      end
    end
    for (i = 0; i < 16 * LANES; i = i + 1) begin
      if (context_busy[i/16][i%16] & (context_row[i] == mask_row[5:0])) begin
        row_busy = 1'b1;
      end
    end
  end

  // jobs of the parked row still out
  reg park_busy;
  always @(*) begin
    park_busy = job_full & (job_row == park_row);
    for (i = 0; i < LANES; i = i + 1) begin
      if (result_seen[i] & (context_row[{i[27:0], result_which[4*i +: 4]}] == park_row)) begin
        park_busy = 1'b1;
      end
    end
    for (i = 0; i < 16 * LANES; i = i + 1) begin
      if (context_busy[i/16][i%16] & (context_row[i] == park_row)) begin
        park_busy = 1'b1;
      end
    end
  end

  wire window_full = running & ~row[6] & ~(row < mask_row + PAIR_ROWS - 2);
  wire park_start  = window_full & ~park_valid & row_busy & ~row_seen & ~(job_full & (job_row == mask_row[5:0]));
  wire park_skip   = park_valid & ~park_skipped & (mask_row[5:0] == park_row + 6'd1) & (mask_row < row) & ~row_busy;
  wire park_write  = park_valid & park_skipped & ~park_busy;

  wire mask_ready = running & ~mask_row[6] & (mask_row < row) & ~row_busy & ~park_start & ~park_skip & ~park_write;
  // head words run up to one row ahead of the jobs
  wire         head_ahead = (head_row != row);
  wire         head_in    = head_ahead ? (head_row == row + 7'd1) & window_count[1] : (window_count != 2'd0);
  wire         heads_due  = running & ~head_row[6] & head_in;
  wire         head_half  = heads_written[0];
  wire [15:0]  head_occ   = head_ahead ? window_occ[1] : occ_here;
  wire [191:0] head_label = head_ahead ? window_label[1] : here;

  reg [127:0] head_word;
  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      head_word[16*k +: 16] = {3'b000, head_occ[8*head_half+k],
                               head_occ[8*head_half+k] ? head_label[12*(8*head_half+k) +: 12] : 12'd0};
    end
  end

  // pair bits of the mask row and of the row above it
  wire [64*PAIR_ROWS-1:0] pair_rows;
  wire [SLOT_BITS-1:0]    above_slot  = mask_row[SLOT_BITS-1:0] - 1'b1;
  wire [63:0]             ring_here   = pair_rows[64*mask_row[SLOT_BITS-1:0] +: 64];
  wire [63:0]             ring_above  = (mask_row[5:0] == 6'd0) ? 64'd0 : pair_rows[64*above_slot +: 64];
  wire [63:0]             pairs_here  = ~park_write ? ring_here : park_second ? park_below : park_here;
  wire [63:0]             pairs_above = ~park_write ? ring_above : park_second ? park_here : park_above;
  wire [5:0]              mask_at     = ~park_write ? mask_row[5:0] : park_row + {5'd0, park_second};

  reg [127:0] mask_word;
  always @(*) begin
    mask_word = 128'd0;
    for (k = 0; k < 16; k = k + 1) begin
      mask_word[8*k + 0] = pairs_above[4*k + 2];
      mask_word[8*k + 2] = pairs_here[4*k + 0];
      mask_word[8*k + 3] = pairs_here[4*k + 3];
      mask_word[8*k + 4] = pairs_here[4*k + 2];
      mask_word[8*k + 5] = pairs_here[4*k + 1];
      if (k < 15) begin
        mask_word[8*k + 1] = pairs_above[4*(k+1) + 1];
      end
      if (k > 0) begin
        mask_word[8*k + 6] = pairs_here[4*(k-1) + 0];
        mask_word[8*k + 7] = pairs_above[4*(k-1) + 3];
      end
    end
  end

  wire mask_out = mask_ready | park_write;

  assign cb_req   = mask_out | heads_due;
  assign cb_we    = 1'b1;
  assign cb_addr  = mask_out ? {2'b10, mask_at} : {1'b0, head_row[5:0], head_half};
  assign cb_wdata = mask_out ? mask_word : head_word;

  wire mask_written = mask_ready & cb_gnt;
  wire park_written = park_write & cb_gnt;
  wire head_written = ~mask_out & heads_due & cb_gnt;

  always @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else if (start | clear) begin
      park_valid <= 1'b0;
    end else if (park_start) begin
      park_valid <= 1'b1;
    end else if (park_written & park_second) begin
      park_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (park_start) begin
      park_row     <= mask_row[5:0];
      park_above   <= ring_above;
      park_here    <= ring_here | pair_set[mask_row[SLOT_BITS-1:0]];
      park_skipped <= 1'b0;
      park_second  <= 1'b0;
    end else begin
      if (park_skip) begin
        park_below   <= ring_here | pair_set[mask_row[SLOT_BITS-1:0]];
        park_skipped <= 1'b1;
      end
      if (park_set != 64'd0) begin
        park_here <= park_here | park_set;
      end
      if (park_written) begin
        park_second <= 1'b1;
      end
    end
  end

  // each pair row sets single bits from lane results, so it gets its own gate
  genvar m;
  generate
    for (m = 0; m < PAIR_ROWS; m = m + 1) begin : g_pair_row
      reg  [63:0] bits;
      wire        clearing = start | (mask_written & (above_slot == m)) |
                             (park_start & ((mask_row[SLOT_BITS-1:0] == m) | (above_slot == m)));
      wire        touched  = |pair_set[m];
      wire        row_clk;

      clk_gate u_gate (
        .clk     (clk),
        .en      (clearing | touched),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      always @(posedge row_clk) begin
        if (clearing) begin
          bits <= 64'd0;
        end else begin
          bits <= bits | pair_set[m];
        end
      end

      assign pair_rows[64*m +: 64] = bits;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      seam_e <= 64'd0;
      seam_s <= 64'd0;
      seam_n <= 64'd0;
    end else if (start | clear) begin
      seam_e <= 64'd0;
      seam_s <= 64'd0;
      seam_n <= 64'd0;
    end else if (|result_seen) begin
      seam_e <= seam_e | seam_e_set;
      seam_s <= seam_s | seam_s_set;
      seam_n <= seam_n | seam_n_set;
    end
  end

  assign link_e    = seam_e;
  assign link_se   = seam_s;
  assign link_ne   = seam_n;
  assign east_link = seam_e | {seam_s[62:0], 1'b0} | {1'b0, seam_n[63:1]};

  // row sequence
  // the row also changes in the cycle its last job is dispatched
  wire row_drained = (pending == 67'd0) | (dispatch & (pending == choice));

  assign advance = running & loaded & row_drained & head_ahead &
                   (row < mask_row + PAIR_ROWS - 2) & ~row[6];

  always @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      finished <= 1'b0;
    end else if (clear) begin
      running  <= 1'b0;
      finished <= 1'b0;
    end else if (start) begin
      running  <= 1'b1;
      finished <= 1'b0;
    end else if (running & mask_row[6] & ~job_full & (row[6]) & ~park_valid) begin
      running  <= 1'b0;
      finished <= 1'b1;
    end
  end

  assign done = finished;

  always @(posedge clk) begin
    if (start) begin
      row    <= 7'd0;
      loaded <= 1'b0;
    end else if (advance) begin
      row    <= row + 7'd1;
      loaded <= next_in & ~last_row;
    end else if (running & ~loaded & ~row[6] & rows_in) begin
      loaded <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      head_row      <= 7'd0;
      heads_written <= 2'b00;
    end else if (head_written & head_half) begin
      head_row      <= head_row + 7'd1;
      heads_written <= 2'b00;
    end else if (head_written) begin
      heads_written <= 2'b01;
    end
  end

  always @(posedge clk) begin
    if (running & ~loaded & ~row[6] & rows_in) begin
      pending <= candidates;
    end else if (advance) begin
      pending <= candidates_next;
    end else if (dispatch) begin
      pending <= pending & ~choice;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      mask_row <= 7'd0;
    end else if (mask_written | park_start | park_skip) begin
      mask_row <= mask_row + 7'd1;
    end
  end

endmodule
