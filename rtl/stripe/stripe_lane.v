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
  localparam [2:0] INNER_START = 3'd1;
  localparam [2:0] INNER_RUN   = 3'd2;
  localparam [2:0] OUTER_START = 3'd3;
  localparam [2:0] OUTER_RUN   = 3'd4;

  reg  [2:0]  state;
  reg         queued;
  reg  [1:0]  queue_tag;
  reg  [9:0]  queue_inner_head;
  reg  [1:0]  queue_inner_count;
  reg         queue_inner_remote;
  reg  [9:0]  queue_outer_head;
  reg         queue_outer_remote;
  reg  [5:0]  queue_remote_row;
  reg  [1:0]  tag;
  reg  [1:0]  inner_count;
  reg  [9:0]  inner_head;
  reg         inner_remote;
  reg  [9:0]  outer_head;
  reg         outer_remote;
  reg  [5:0]  remote_row;
  reg         first_chunk;
  reg  [10:0] inner_next;
  reg  [2:0]  jobs_open;
  reg         stream_open;

  reg  [47:0] inner_point [0:3];
  reg  [1:0]  fill;
  reg  [1:0]  chunk_top;

  reg         outer_valid;
  reg  [47:0] outer_point;
  reg         outer_last;
  reg  [1:0]  index;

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
  reg  [33:0] s4_sum;

  reg         s5_valid;
  reg  [1:0]  s5_tag;
  reg         s5_last;
  reg         s5_hit;

  // first hit of a job
  wire hit      = s5_valid & s5_hit;
  wire kill     = hit & (s5_tag == tag) & (state != IDLE);
  wire [1:0] flush_t = s5_tag;

  assign result_valid = s5_valid & (s5_hit | s5_last);
  assign result_link  = s5_hit;
  assign result_tag   = s5_tag;

  // job intake: one job waits in the lane while the current one runs
  assign job_ready = ~queued & (jobs_open != 3'd4) & ~clear;
  wire   accept    = job_valid & job_ready;

  wire   chunk_done;
  wire   normal_end = (state == OUTER_RUN) & chunk_done & inner_next[10] & ~kill;
  wire   begin_job  = queued & ~clear & ((state == IDLE) | normal_end);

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
    if (accept) begin
      queue_tag          <= job_tag;
      queue_inner_head   <= job_inner_head;
      queue_inner_count  <= job_inner_count;
      queue_inner_remote <= job_inner_remote;
      queue_outer_head   <= job_outer_head;
      queue_outer_remote <= job_outer_remote;
      queue_remote_row   <= job_remote_row;
    end
  end

  always @(posedge clk) begin
    if (begin_job) begin
      tag          <= queue_tag;
      inner_head   <= queue_inner_head;
      inner_count  <= queue_inner_count;
      inner_remote <= queue_inner_remote;
      outer_head   <= queue_outer_head;
      outer_remote <= queue_outer_remote;
      remote_row   <= queue_remote_row;
    end
  end

  // point sources
  wire        walker_valid;
  wire [47:0] walker_data;
  wire        walker_last;
  wire [10:0] walker_next;

  wire inner_phase = (state == INNER_RUN);
  wire outer_phase = (state == OUTER_RUN);

  wire outer_free  = ~outer_valid | (index == chunk_top);
  wire outer_soon  = ~outer_valid | (index == chunk_top) | (index + 2'd1 == chunk_top);
  wire outer_go    = walker_valid ? (chunk_top == 2'd0) : outer_soon;

  // a list of one or two points is known to end, so the outer walk starts with its last point
  wire early_outer  = inner_phase & ~inner_remote & ~outer_remote & (inner_count != 2'd3) &
                      walker_valid & (fill == inner_count - 2'd1) & ~kill;

  wire begin_local  = begin_job & ~queue_inner_remote;
  wire walker_start = begin_local | early_outer |
                      (~kill & (((state == INNER_START) & ~inner_remote) |
                                ((state == OUTER_START) & ~outer_remote)));
  wire [9:0] walker_slot = begin_local ? queue_inner_head :
                           ((state == OUTER_START) | early_outer) ? outer_head :
                           first_chunk ? inner_head : inner_next[9:0];
  wire [2:0] walker_max  = (begin_local | (state == INNER_START)) ? 3'd4 : 3'd0;
  wire       walker_go   = begin_local | (state == INNER_START) | inner_phase | outer_go;

  stripe_walker u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (walker_start),
    .start_slot  (walker_slot),
    .start_max   (walker_max),
    .go          (walker_go),
    .stop        (kill | clear),
    .bank_req    (bank_req),
    .bank_slot   (bank_slot),
    .bank_gnt    (bank_gnt),
    .bank_rdata  (bank_rdata),
    .point_valid (walker_valid),
    .point_data  (walker_data),
    .point_last  (walker_last),
    .point_next  (walker_next)
  );

  // seam stream requests
  wire inner_asks = (state == INNER_START) & inner_remote;
  wire outer_asks = (state == OUTER_START) & outer_remote;

  assign seam_req    = (inner_asks | outer_asks) & ~kill & ~clear;
  assign seam_row    = remote_row;
  assign seam_start  = (outer_asks | first_chunk) ? 11'h400 : {1'b0, inner_next[9:0]};
  assign seam_max    = outer_asks ? 3'd0 : 3'd4;
  assign seam_ready  = stream_open & ~kill & (inner_phase | (outer_phase & outer_free));
  assign seam_cancel = stream_open & (kill | clear);

  wire seam_take = seam_valid & seam_ready;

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

  wire        inner_arrive = inner_phase & (inner_remote ? seam_take : walker_valid);
  wire        outer_arrive = outer_phase & (outer_remote ? seam_take : walker_valid);
  wire [47:0] inner_data   = inner_remote ? seam_data : walker_data;
  wire [47:0] outer_data   = outer_remote ? seam_data : walker_data;
  wire        inner_end    = inner_remote ? seam_last : walker_last;
  wire [10:0] inner_resume = inner_remote ? seam_next : walker_next;
  wire        outer_end    = outer_remote ? seam_last : walker_last;

  // pair issue
  wire issue        = outer_valid & ~kill;
  assign chunk_done = outer_valid & (index == chunk_top) & outer_last;
  wire job_last     = chunk_done & inner_next[10];

  // job sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (clear | kill) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (begin_job) begin
            state <= queue_inner_remote ? INNER_START : INNER_RUN;
          end
        end
        INNER_START: begin
          if (inner_remote ? seam_gnt : 1'b1) begin
            state <= INNER_RUN;
          end
        end
        INNER_RUN: begin
          if (inner_arrive & inner_end) begin
            state <= early_outer ? OUTER_RUN : OUTER_START;
          end
        end
        OUTER_START: begin
          if (outer_remote ? seam_gnt : 1'b1) begin
            state <= OUTER_RUN;
          end
        end
        OUTER_RUN: begin
          if (begin_job) begin
            state <= queue_inner_remote ? INNER_START : INNER_RUN;
          end else if (chunk_done) begin
            state <= inner_next[10] ? IDLE : INNER_START;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (begin_job) begin
      first_chunk <= 1'b1;
    end else if (inner_arrive & inner_end) begin
      first_chunk <= 1'b0;
    end
  end

  // inner chunk buffer
  always @(posedge clk) begin
    if (begin_job | (state == INNER_START)) begin
      fill <= 2'd0;
    end else if (inner_arrive) begin
      fill <= fill + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (inner_arrive) begin
      inner_point[fill] <= inner_data;
    end
  end

  always @(posedge clk) begin
    if (inner_arrive & inner_end) begin
      chunk_top  <= fill;
      inner_next <= inner_resume;
    end
  end

  // outer point register
  always @(posedge clk) begin
    if (!rst_n) begin
      outer_valid <= 1'b0;
    end else if (clear | kill) begin
      outer_valid <= 1'b0;
    end else if (outer_arrive) begin
      outer_valid <= 1'b1;
    end else if (outer_valid & (index == chunk_top)) begin
      outer_valid <= 1'b0;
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
      index <= 2'd0;
    end else if (outer_valid) begin
      index <= index + 2'd1;
    end
  end

  // stage 1: differences
  wire [47:0] near = inner_point[index];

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
      s1_dx   <= {outer_point[15], outer_point[15:0]}  - {near[15], near[15:0]};
      s1_dy   <= {outer_point[31], outer_point[31:16]} - {near[31], near[31:16]};
      s1_dz   <= {outer_point[47], outer_point[47:32]} - {near[47], near[47:32]};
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

  // stage 4: sum, stage 5: compare
  always @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid & ~clear & ~(hit & (s3_tag == flush_t));
      s5_valid <= s4_valid & ~clear & ~(hit & (s4_tag == flush_t));
    end
  end

  always @(posedge clk) begin
    if (s3_valid) begin
      s4_tag  <= s3_tag;
      s4_last <= s3_last;
      s4_sum  <= {2'b0, s3_sq[0]} + {2'b0, s3_sq[1]} + {2'b0, s3_sq[2]};
    end
  end

  always @(posedge clk) begin
    if (s4_valid) begin
      s5_tag  <= s4_tag;
      s5_last <= s4_last;
      s5_hit  <= (s4_sum <= {2'b0, thresh_sq});
    end
  end

endmodule
