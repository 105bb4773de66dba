module stripe_seam #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire [2:0]           phase,
  input  wire                 clear,

  input  wire                 west_rq_valid,
  input  wire [5:0]           west_rq_row,
  input  wire [10:0]          west_rq_start,
  input  wire [2:0]           west_rq_max,
  output wire                 west_rs_valid,
  output wire [47:0]          west_rs_data,
  output wire                 west_rs_last,
  output wire [10:0]          west_rs_next,
  input  wire                 west_rs_credit,

  output wire                 bank_req,
  output wire [9:0]           bank_slot,
  input  wire                 bank_gnt,
  input  wire [63:0]          bank_rdata,
  output wire                 lab_req,
  output wire [5:0]           lab_row,
  input  wire                 lab_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [191:0]         lab_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output wire                 east_rq_valid,
  output wire [5:0]           east_rq_row,
  output wire [10:0]          east_rq_start,
  output wire [2:0]           east_rq_max,
  input  wire                 east_rs_valid,
  input  wire [47:0]          east_rs_data,
  input  wire                 east_rs_last,
  input  wire [10:0]          east_rs_next,
  output wire                 east_rs_credit,

  input  wire [LANES-1:0]     lane_req,
  input  wire [6*LANES-1:0]   lane_row,
  input  wire [11*LANES-1:0]  lane_start,
  input  wire [3*LANES-1:0]   lane_max,
  output wire [LANES-1:0]     lane_gnt,
  output wire [LANES-1:0]     lane_valid,
  output wire [47:0]          lane_data,
  output wire                 lane_last,
  output wire [10:0]          lane_next,
  input  wire [LANES-1:0]     lane_ready
);

  reg  [2:0]  phase_q;
  wire        restart = clear | (phase != phase_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 3'd0;
    end else begin
      phase_q <= phase;
    end
  end

  // serving side: request queue
  reg  [19:0] queue [0:7];
  reg  [2:0]  queue_head;
  reg  [2:0]  queue_tail;
  reg  [3:0]  queue_count;
  reg  [2:0]  list_max;

  wire        queue_valid = (queue_count != 4'd0);
  wire [2:0]  queue_max   = queue[queue_head][19:17];
  wire [10:0] list_start  = queue[queue_head][16:6];
  wire [5:0]  queue_row   = queue[queue_head][5:0];
  wire        queue_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else if (restart) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (west_rq_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      if (west_rq_valid & ~queue_pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (~west_rq_valid & queue_pop) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (west_rq_valid) begin
      queue[queue_tail] <= {west_rq_max, west_rq_start, west_rq_row};
    end
  end

  always @(posedge clk) begin
    if (queue_pop) begin
      list_max <= queue_max;
    end
  end

  // serving side: credits
  reg  [3:0]  credits;
  wire        walker_busy;
  wire        walker_valid;
  wire [47:0] walker_data;
  wire        walker_last;
  wire [10:0] walker_next;
  wire        beat = walker_valid;
  wire        room = (credits > {3'd0, beat});

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else if (restart) begin
      credits <= 4'd8;
    end else if (beat & ~west_rs_credit) begin
      credits <= credits - 4'd1;
    end else if (~beat & west_rs_credit) begin
      credits <= credits + 4'd1;
    end
  end

  // serving side: sequence
  // The next list's head is read while the current list is walked, and its
  // walk starts as the last read of a counted list goes out.
  reg         head_pending;
  reg         held;
  reg  [9:0]  head_slot;
  wire        walker_ending;

  wire walk_go   = held & (~walker_busy | walker_ending);
  wire list_room = ~head_pending & (~held | walk_go);
  wire head_ask  = queue_valid & list_start[10] & list_room;
  wire slot_go   = queue_valid & ~list_start[10] & list_room;

  assign lab_req = head_ask;
  assign lab_row = queue_row;

  assign queue_pop = (lab_req & lab_gnt) | slot_go;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_pending  <= 1'b0;
      held          <= 1'b0;
    end else if (restart) begin
      head_pending  <= 1'b0;
      held          <= 1'b0;
    end else begin
      head_pending  <= head_ask & lab_gnt;
      held          <= head_pending | slot_go | (held & ~walk_go);
    end
  end

  always @(posedge clk) begin
    if (head_pending) begin
      head_slot <= lab_rdata[9:0];
    end else if (slot_go) begin
      head_slot <= list_start[9:0];
    end
  end

  stripe_walker u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (walk_go),
    .start_slot  (head_slot),
    .start_max   (list_max),
    .go          (room),
    .stop        (restart),
    .busy        (walker_busy),
    .ending      (walker_ending),
    .bank_req    (bank_req),
    .bank_slot   (bank_slot),
    .bank_gnt    (bank_gnt),
    .bank_rdata  (bank_rdata),
    .point_valid (walker_valid),
    .point_data  (walker_data),
    .point_last  (walker_last),
    .point_next  (walker_next)
  );

  // serving side: response beats
  assign west_rs_valid = beat;
  assign west_rs_data  = walker_data;
  assign west_rs_last  = walker_last;
  assign west_rs_next  = walker_next;

  // requesting side: up to four list streams in flight, returned in order
  reg  [LANES-1:0] owner [0:3];
  reg  [1:0]       owner_head;
  reg  [1:0]       owner_tail;
  reg  [2:0]       lists_open;
  reg  [LANES-1:0] pointer;

  wire             list_open   = (lists_open != 3'd0);
  wire [LANES-1:0] owner_front = owner[owner_head];
  wire             lanes_may   = (lists_open != 3'd4);

  reg  [LANES-1:0] pick;
  integer i;
  integer j;
  always @(*) begin
    pick = {LANES{1'b0}};
    for (i = LANES - 1; i >= 0; i = i - 1) begin
      for (j = 0; j < LANES; j = j + 1) begin
        if (pointer[i] & lane_req[(i + j) % LANES] & (pick == {LANES{1'b0}})) begin
          pick[(i + j) % LANES] = 1'b1;
        end
      end
    end
  end

  assign lane_gnt = lanes_may ? pick : {LANES{1'b0}};

  wire lane_take = |lane_gnt;

  reg  [5:0]  row_sel;
  reg  [10:0] start_sel;
  reg  [2:0]  max_sel;
  integer k;
  always @(*) begin
    row_sel   = 6'd0;
    start_sel = 11'h400;
    max_sel   = 3'd0;
    for (k = 0; k < LANES; k = k + 1) begin
      if (pick[k]) begin
        row_sel   = lane_row[6*k +: 6];
        start_sel = lane_start[11*k +: 11];
        max_sel   = lane_max[3*k +: 3];
      end
    end
  end

  reg         rq_valid;
  reg  [5:0]  rq_row;
  reg  [10:0] rq_start;
  reg  [2:0]  rq_max;

  always @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= lane_take & ~restart;
    end
  end

  always @(posedge clk) begin
    if (lane_take) begin
      rq_row   <= row_sel;
      rq_start <= start_sel;
      rq_max   <= max_sel;
    end
  end

  assign east_rq_valid = rq_valid;
  assign east_rq_row   = rq_row;
  assign east_rq_start = rq_start;
  assign east_rq_max   = rq_max;

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= {{(LANES-1){1'b0}}, 1'b1};
    end else if (lane_take) begin
      pointer <= (lane_gnt << 1) | (lane_gnt >> (LANES - 1));
    end
  end

  // requesting side: receive buffer
  reg  [59:0] buffer [0:7];
  reg  [2:0]  buffer_head;
  reg  [2:0]  buffer_tail;
  reg  [3:0]  buffer_count;

  wire        buffer_valid = (buffer_count != 4'd0);
  wire [59:0] front        = buffer[buffer_head];
  wire        front_last   = front[59];
  wire        take         = buffer_valid & list_open & (|(owner_front & lane_ready));

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_head  <= 3'd0;
      buffer_tail  <= 3'd0;
      buffer_count <= 4'd0;
    end else if (restart) begin
      buffer_head  <= 3'd0;
      buffer_tail  <= 3'd0;
      buffer_count <= 4'd0;
    end else begin
      if (east_rs_valid) begin
        buffer_tail <= buffer_tail + 3'd1;
      end
      if (take) begin
        buffer_head <= buffer_head + 3'd1;
      end
      if (east_rs_valid & ~take) begin
        buffer_count <= buffer_count + 4'd1;
      end else if (~east_rs_valid & take) begin
        buffer_count <= buffer_count - 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (east_rs_valid) begin
      buffer[buffer_tail] <= {east_rs_last, east_rs_next, east_rs_data};
    end
  end

  assign east_rs_credit = take;

  assign lane_valid = (buffer_valid & list_open) ? owner_front : {LANES{1'b0}};
  assign lane_data  = front[47:0];
  assign lane_last  = front_last;
  assign lane_next  = front[58:48];

  wire list_done = take & front_last;

  always @(posedge clk) begin
    if (lane_take) begin
      owner[owner_tail] <= lane_gnt;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      owner_head  <= 2'd0;
      owner_tail  <= 2'd0;
      lists_open  <= 3'd0;
    end else if (restart) begin
      owner_head  <= 2'd0;
      owner_tail  <= 2'd0;
      lists_open  <= 3'd0;
    end else begin
      if (lane_take) begin
        owner_tail <= owner_tail + 2'd1;
      end
      if (list_done) begin
        owner_head <= owner_head + 2'd1;
      end
      if (lane_take & ~list_done) begin
        lists_open <= lists_open + 3'd1;
      end else if (~lane_take & list_done) begin
        lists_open <= lists_open - 3'd1;
      end
    end
  end

endmodule
