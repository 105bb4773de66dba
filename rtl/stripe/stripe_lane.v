module stripe_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire [31:0] thresh_sq,

  input  wire        job_valid,
  output wire        job_ready,
  input  wire [1:0]  job_tag,
  input  wire [9:0]  job_inner_head,
  input  wire [1:0]  job_inner_count,
  input  wire        job_inner_remote,
  input  wire [9:0]  job_outer_head,
  input  wire        job_outer_remote,
  input  wire [5:0]  job_remote_row,

  output wire        result_valid,
  output wire        result_link,
  output wire [1:0]  result_tag,

  output wire        bank_req,
  output wire [9:0]  bank_slot,
  input  wire        bank_gnt,
  input  wire [63:0] bank_rdata,

  output wire        seam_req,
  output wire [5:0]  seam_row,
  output wire [10:0] seam_start,
  output wire [2:0]  seam_max,
  input  wire        seam_gnt,
  input  wire        seam_valid,
  input  wire [47:0] seam_data,
  input  wire        seam_last,
  input  wire [10:0] seam_next,
  output wire        seam_ready,
  output wire        seam_cancel
);

  localparam [2:0] IDLE        = 3'd0;
  localparam [2:0] WAIT        = 3'd1;
  localparam [2:0] SEAM_FILL   = 3'd2;
  localparam [2:0] OUTER_START = 3'd3;
  localparam [2:0] OUTER_RUN   = 3'd4;

  localparam [1:0] EMPTY   = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] READY   = 2'd2;

  reg  [2:0]  state;
  reg  [2:0]  jobs_open;

  reg         queued;
  reg  [1:0]  queue_tag;
  reg  [9:0]  queue_inner_head;
  reg  [2:0]  queue_inner_max;
  reg         queue_inner_remote;
  reg  [9:0]  queue_outer_head;
  reg         queue_outer_remote;
  reg  [5:0]  queue_remote_row;
  reg         queue_fetched;
  reg  [10:0] queue_resume;

  reg  [1:0]  tag;
  reg  [2:0]  inner_max;
  reg         inner_remote;
  reg  [9:0]  outer_head;
  reg         outer_remote;
  reg  [5:0]  remote_row;
  reg  [10:0] resume;
  reg         first_fill;

  reg  [47:0] inner_point [0:7];
  reg  [1:0]  chunk_top   [0:1];
  reg  [10:0] chunk_next  [0:1];
  reg  [1:0]  chunk_state [0:1];
  reg  [1:0]  chunk_queued;
  reg         current;
  reg         fill_buffer;
  reg         fill_remote;
  reg  [1:0]  fill_count;

  reg         stream_open;
  reg         stream_fill;

  reg         outer_valid;
  reg  [47:0] outer_point;
  reg         outer_last;
  reg  [1:0]  index;
  reg         tail_last;

  reg         s1_valid;
  reg  [1:0]  s1_tag;
  reg         s1_last;
  reg  [16:0] s1_dx;
  reg  [16:0] s1_dy;
  reg  [16:0] s1_dz;

  reg         s2_valid;
  reg  [1:0]  s2_tag;
  reg         s2_last;
  reg  [13:0] s2_hh [0:2];
  reg  [16:0] s2_hl [0:2];
  reg  [17:0] s2_ll [0:2];

  reg         s3_valid;
  reg  [1:0]  s3_tag;
  reg         s3_last;
  reg  [31:0] s3_sq [0:2];

  reg         s4_valid;
  reg  [1:0]  s4_tag;
  reg         s4_last;
  reg         s4_hit;

  // first hit of a job
  wire       hit     = s4_valid & s4_hit;
  wire       kill    = hit & (s4_tag == tag) & (state != IDLE);
  wire [1:0] flush_t = s4_tag;

  assign result_valid = s4_valid & (s4_hit | s4_last);
  assign result_link  = s4_hit;
  assign result_tag   = s4_tag;

  // job intake: one job waits in the lane while the current one runs
  assign job_ready = ~queued & (jobs_open != 3'd4) & ~clear;
  wire   accept    = job_valid & job_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      jobs_open <= 3'd0;
    end else if (clear) begin
      jobs_open <= 3'd0;
    end else if (accept & ~result_valid) begin
      jobs_open <= jobs_open + 3'd1;
    end else if (~accept & result_valid) begin
      jobs_open <= jobs_open - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      queue_tag          <= job_tag;
      queue_inner_head   <= job_inner_head;
      queue_inner_max    <= (job_inner_count == 2'd3) ? 3'd4 : {1'b0, job_inner_count};
      queue_inner_remote <= job_inner_remote;
      queue_outer_head   <= job_outer_head;
      queue_outer_remote <= job_outer_remote;
      queue_remote_row   <= job_remote_row;
    end
  end

  // chunk buffers: the current one is compared while the spare one fills
  wire spare = ~current;

  wire chunk_done;
  wire more_chunks = ~chunk_next[current][10];
  wire job_end     = (state == OUTER_RUN) & chunk_done & ~more_chunks & ~kill;
  wire next_chunk  = (state == OUTER_RUN) & chunk_done & more_chunks & ~kill;
  wire begin_job   = queued & ~clear & ((state == IDLE) | job_end);

  wire spare_ready   = (chunk_state[spare] == READY);
  wire spare_empty   = (chunk_state[spare] == EMPTY);
  wire ready_for_job = spare_ready & (begin_job ? chunk_queued[spare] : ~chunk_queued[spare]);
  wire swap          = (begin_job | next_chunk | (state == WAIT)) & ready_for_job;

  wire job_outer_far = begin_job ? queue_outer_remote : outer_remote;
  wire walk_start    = swap & ~job_outer_far & ~kill;

  always @(posedge clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
    end else if (clear) begin
      queued <= 1'b0;
    end else if (accept) begin
      queued <= 1'b1;
    end else if (begin_job) begin
      queued <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (begin_job) begin
      tag          <= queue_tag;
      inner_max    <= queue_inner_max;
      inner_remote <= queue_inner_remote;
      outer_head   <= queue_outer_head;
      outer_remote <= queue_outer_remote;
      remote_row   <= queue_remote_row;
    end
  end

  // job sequence
  wire seam_fill_go = (state == WAIT) & inner_remote & spare_empty & ~stream_open & ~resume[10];

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (clear | kill) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (begin_job) begin
            state <= swap ? (job_outer_far ? OUTER_START : OUTER_RUN) : WAIT;
          end
        end
        WAIT: begin
          if (swap) begin
            state <= outer_remote ? OUTER_START : OUTER_RUN;
          end else if (seam_fill_go) begin
            state <= SEAM_FILL;
          end
        end
        SEAM_FILL: begin
          if (seam_gnt) begin
            state <= WAIT;
          end
        end
        OUTER_START: begin
          if (seam_gnt) begin
            state <= OUTER_RUN;
          end
        end
        OUTER_RUN: begin
          if (begin_job | next_chunk) begin
            state <= swap ? (job_outer_far ? OUTER_START : OUTER_RUN) : WAIT;
          end else if (job_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // inner fill: the spare buffer takes the current job's next chunk, or the waiting job's first one
  wire fill_busy;
  wire fill_for_job   = (state != IDLE) & (state != SEAM_FILL) & ~inner_remote & ~resume[10];
  wire fill_for_queue = queued & ~queue_inner_remote & ~queue_fetched &
                        ((state == IDLE) | resume[10]);
  wire fill_begin     = begin_job & ~queue_fetched & ~queue_inner_remote & spare_empty & ~fill_busy;
  wire fill_start     = fill_begin | (spare_empty & ~fill_busy & ~clear & ~kill & ~begin_job &
                                      (fill_for_job | fill_for_queue));
  wire fill_own       = fill_for_job & ~begin_job;
  wire seam_fill_open = seam_fill_go & ~kill & ~clear;

  wire        fill_valid;
  wire [47:0] fill_data;
  wire        fill_last;
  wire [10:0] fill_next;
  wire        seam_take;

  wire        fill_arrive = fill_remote ? (seam_take & stream_fill) : fill_valid;
  wire [47:0] fill_word   = fill_remote ? seam_data : fill_data;
  wire        fill_end    = fill_remote ? seam_last : fill_last;
  wire [10:0] fill_resume = fill_remote ? seam_next : fill_next;
  wire        fill_done   = fill_arrive & fill_end;
  wire        fill_queue  = chunk_queued[fill_buffer];
  wire        drop_fill   = kill & ~fill_queue & (chunk_state[fill_buffer] == FILLING);

  always @(posedge clk) begin
    if (fill_start | seam_fill_open) begin
      fill_buffer <= spare;
      fill_remote <= seam_fill_open;
      fill_count  <= 2'd0;
    end else if (fill_arrive) begin
      fill_count  <= fill_count + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (fill_arrive) begin
      inner_point[{fill_buffer, fill_count}] <= fill_word;
    end
  end

  always @(posedge clk) begin
    if (fill_done) begin
      chunk_top[fill_buffer]  <= fill_count;
      chunk_next[fill_buffer] <= fill_resume;
    end
  end

  // chunk buffer states
  integer b;
  always @(posedge clk) begin
    for (b = 0; b < 2; b = b + 1) begin
      if (!rst_n) begin
        chunk_state[b]  <= EMPTY;
        chunk_queued[b] <= 1'b0;
      end else if (clear) begin
        chunk_state[b]  <= EMPTY;
        chunk_queued[b] <= 1'b0;
      end else if ((fill_start | seam_fill_open) & (spare == b[0])) begin
        chunk_state[b]  <= FILLING;
        chunk_queued[b] <= ~seam_fill_open & ~fill_own & ~fill_begin;
      end else if (fill_done & (fill_buffer == b[0]) & ~drop_fill) begin
        chunk_state[b]  <= READY;
        chunk_queued[b] <= fill_queue & ~begin_job;
      end else if (kill & ~chunk_queued[b]) begin
        chunk_state[b]  <= EMPTY;
      end else if (chunk_done & (current == b[0])) begin
        chunk_state[b]  <= EMPTY;
      end else if (begin_job) begin
        chunk_queued[b] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
    end else if (swap & ~kill & ~clear) begin
      current <= spare;
    end
  end

  // resume slots of the current job and of the waiting one
  always @(posedge clk) begin
    if (begin_job) begin
      resume <= ~queue_fetched ? {1'b0, queue_inner_head} :
                (fill_done & fill_queue) ? fill_resume : queue_resume;
    end else if (fill_done & ~fill_queue) begin
      resume <= fill_resume;
    end
  end

  always @(posedge clk) begin
    if (begin_job) begin
      first_fill <= 1'b1;
    end else if (fill_done & ~fill_queue) begin
      first_fill <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_fetched <= 1'b0;
    end else if (clear | begin_job) begin
      queue_fetched <= 1'b0;
    end else if (fill_start & ~fill_own) begin
      queue_fetched <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (fill_done & fill_queue) begin
      queue_resume <= fill_resume;
    end
  end

  // two walkers share the lane's bank port, the outer walk first
  wire        walk_busy;
  wire        walk_valid;
  wire [47:0] walk_data;
  wire        walk_last;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [10:0] walk_next;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        walk_req;
  wire [9:0]  walk_slot;
  wire        fill_req;
  wire [9:0]  fill_slot;

  // a point that arrives is compared at once, so it may only arrive while the register is idle
  wire top_zero   = (chunk_top[current] == 2'd0);
  wire outer_free = ~outer_valid | (index == chunk_top[current]);
  wire outer_go   = walk_valid ? top_zero : outer_free;
  wire walk_turn  = walk_start | (walk_busy & outer_go);

  wire [9:0] walk_head  = begin_job ? queue_outer_head : outer_head;
  wire [9:0] fill_head  = fill_own ? resume[9:0] : queue_inner_head;
  wire [2:0] fill_limit = fill_own ? inner_max : queue_inner_max;

  stripe_walker u_walk (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (walk_start),
    .start_slot  (walk_head),
    .start_max   (3'd0),
    .go          (walk_turn),
    .stop        (kill | clear),
    .busy        (walk_busy),
    .bank_req    (walk_req),
    .bank_slot   (walk_slot),
    .bank_gnt    (bank_gnt & walk_turn),
    .bank_rdata  (bank_rdata),
    .point_valid (walk_valid),
    .point_data  (walk_data),
    .point_last  (walk_last),
    .point_next  (walk_next)
  );

  stripe_walker u_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (fill_start),
    .start_slot  (fill_head),
    .start_max   (fill_limit),
    .go          (~walk_turn),
    .stop        (drop_fill | clear),
    .busy        (fill_busy),
    .bank_req    (fill_req),
    .bank_slot   (fill_slot),
    .bank_gnt    (bank_gnt & ~walk_turn),
    .bank_rdata  (bank_rdata),
    .point_valid (fill_valid),
    .point_data  (fill_data),
    .point_last  (fill_last),
    .point_next  (fill_next)
  );

  assign bank_req  = walk_req | fill_req;
  assign bank_slot = walk_turn ? walk_slot : fill_slot;

  // seam streams, one open at a time
  wire outer_asks = (state == OUTER_START);

  assign seam_req    = (outer_asks | (state == SEAM_FILL)) & ~kill & ~clear;
  assign seam_row    = remote_row;
  assign seam_start  = (outer_asks | first_fill) ? 11'h400 : resume;
  assign seam_max    = outer_asks ? 3'd0 : inner_max;
  assign seam_ready  = stream_open & ~kill & (stream_fill | ((state == OUTER_RUN) & ~outer_valid));
  assign seam_cancel = stream_open & (kill | clear);
  assign seam_take   = seam_valid & seam_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
    end else if (seam_cancel) begin
      stream_open <= 1'b0;
    end else if (seam_req & seam_gnt) begin
      stream_open <= 1'b1;
    end else if (seam_take & seam_last) begin
      stream_open <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (seam_req & seam_gnt) begin
      stream_fill <= ~outer_asks;
    end
  end

  // outer point register
  wire        outer_arrive = (state == OUTER_RUN) & (outer_remote ? (seam_take & ~stream_fill) : walk_valid);
  wire [47:0] outer_data   = outer_remote ? seam_data : walk_data;
  wire        outer_end    = outer_remote ? seam_last : walk_last;

  wire issue = (outer_valid | outer_arrive) & ~kill;
  assign chunk_done = (outer_valid & (index == chunk_top[current]) & outer_last) | tail_last;
  wire job_last = ~more_chunks & (outer_valid ? ((index == chunk_top[current]) & outer_last) :
                                                (top_zero & outer_end));

  always @(posedge clk) begin
    if (!rst_n) begin
      outer_valid <= 1'b0;
      tail_last   <= 1'b0;
    end else if (clear | kill) begin
      outer_valid <= 1'b0;
      tail_last   <= 1'b0;
    end else begin
      tail_last <= outer_arrive & outer_end & top_zero;
      if (outer_arrive) begin
        outer_valid <= ~top_zero;
      end else if (outer_valid & (index == chunk_top[current])) begin
        outer_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (outer_arrive) begin
      outer_point <= outer_data;
      outer_last  <= outer_end;
    end
  end

  always @(posedge clk) begin
    if (outer_arrive) begin
      index <= 2'd1;
    end else if (outer_valid) begin
      index <= index + 2'd1;
    end
  end

  // stage 1: differences
  wire [47:0] far  = outer_valid ? outer_point : outer_data;
  wire [1:0]  pick = outer_valid ? index : 2'd0;
  wire [47:0] near = inner_point[{current, pick}];

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue & ~clear;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      s1_tag  <= tag;
      s1_last <= job_last;
      s1_dx   <= {far[15], far[15:0]}  - {near[15], near[15:0]};
      s1_dy   <= {far[31], far[31:16]} - {near[31], near[31:16]};
      s1_dz   <= {far[47], far[47:32]} - {near[47], near[47:32]};
    end
  end

  // stages 2 and 3: squares from split partial products
  wire [16:0] difference [0:2];
  assign difference[0] = s1_dx;
  assign difference[1] = s1_dy;
  assign difference[2] = s1_dz;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~clear & ~(hit & (s1_tag == flush_t));
      s3_valid <= s2_valid & ~clear & ~(hit & (s2_tag == flush_t));
    end
  end

  always @(posedge clk) begin
    if (s1_valid) begin
      s2_tag  <= s1_tag;
      s2_last <= s1_last;
    end
  end

  always @(posedge clk) begin
    if (s2_valid) begin
      s3_tag  <= s2_tag;
      s3_last <= s2_last;
    end
  end

  genvar a;
  generate
    for (a = 0; a < 3; a = a + 1) begin : g_axis
      wire signed [7:0]  high     = difference[a][16:9];
      wire signed [9:0]  low      = {1'b0, difference[a][8:0]};
      wire        [13:0] high_sq  = high * high;
      wire        [16:0] mixed    = high * low;
      wire        [17:0] low_sq   = difference[a][8:0] * difference[a][8:0];
      wire        [31:0] term_h   = {s2_hh[a], 18'b0};
      wire        [31:0] term_m   = {{5{s2_hl[a][16]}}, s2_hl[a], 10'b0};
      wire        [31:0] term_l   = {14'b0, s2_ll[a]};
      wire        [31:0] square   = term_h + term_m + term_l;

      always @(posedge clk) begin
        if (s1_valid) begin
          s2_hh[a] <= high_sq;
          s2_hl[a] <= mixed;
          s2_ll[a] <= low_sq;
        end
      end

      always @(posedge clk) begin
        if (s2_valid) begin
          s3_sq[a] <= square;
        end
      end
    end
  endgenerate

  // stage 4: sum and compare in one carry-save step, the sign of the margin is the result
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] margin = {4'b0, thresh_sq} - {4'b0, s3_sq[0]} - {4'b0, s3_sq[1]} - {4'b0, s3_sq[2]};
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid & ~clear & ~(hit & (s3_tag == flush_t));
    end
  end

  always @(posedge clk) begin
    if (s3_valid) begin
      s4_tag  <= s3_tag;
      s4_last <= s3_last;
      s4_hit  <= ~margin[35];
    end
  end

endmodule
