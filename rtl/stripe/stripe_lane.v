module stripe_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire [31:0] thresh_sq,

  input  wire        job_valid,
  output wire        job_ready,
  input  wire [3:0]  job_tag,
  input  wire [9:0]  job_inner_head,
  input  wire [1:0]  job_inner_count,
  input  wire        job_inner_remote,
  input  wire [9:0]  job_outer_head,
  input  wire [1:0]  job_outer_count,
  input  wire        job_outer_remote,
  input  wire [5:0]  job_remote_row,

  output wire        result_valid,
  output wire        result_link,
  output wire [3:0]  result_tag,

  output wire [3:0]   bank_req,
  output wire [39:0]  bank_slot,
  input  wire [3:0]   bank_gnt,
  input  wire [255:0] bank_rdata,

  output wire        seam_req,
  output wire [5:0]  seam_row,
  output wire [10:0] seam_start,
  output wire [2:0]  seam_max,
  input  wire        seam_gnt,
  input  wire        seam_valid,
  input  wire [47:0] seam_data,
  input  wire        seam_last,
  input  wire [10:0] seam_next,
  output wire        seam_ready
);

  localparam [2:0] IDLE        = 3'd0;
  localparam [2:0] FILL        = 3'd1;
  localparam [2:0] OUTER_START = 3'd2;
  localparam [2:0] RUN         = 3'd3;
  localparam [2:0] SEAM_OUTER  = 3'd4;

  localparam [1:0] EMPTY   = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] READY   = 2'd2;

  genvar s;

  // pipeline stage registers
  reg         s1_valid;
  reg  [3:0]  s1_tag;
  reg         s1_last;
  reg  [16:0] s1_dx;
  reg  [16:0] s1_dy;
  reg  [16:0] s1_dz;

  reg         s2_valid;
  reg  [3:0]  s2_tag;
  reg         s2_last;
  reg  [13:0] s2_hh [0:2];
  reg  [16:0] s2_hl [0:2];
  reg  [17:0] s2_ll [0:2];

  reg         s3_valid;
  reg  [3:0]  s3_tag;
  reg         s3_last;
  reg  [31:0] s3_sq [0:2];

  reg         s4_valid;
  reg  [3:0]  s4_tag;
  reg         s4_last;
  reg         s4_hit;

  // first hit of a job
  wire hit = s4_valid & s4_hit;

  assign result_valid = s4_valid & (s4_hit | s4_last);
  assign result_link  = s4_hit;
  assign result_tag   = s4_tag;

  // start buffers
  // Every job enters a start buffer. A short job (both counts 1 or 2, so both
  // lists are exactly known) reads its points there and is tested from there;
  // a longer job moves on to the waiting register of the slots.
  localparam ENTRIES = 8;
  localparam ENTRY_BITS = 3;

  integer n;

  function automatic [ENTRY_BITS-1:0] lowest;
    input [ENTRIES-1:0] bits;
    integer b;
    begin
      lowest = {ENTRY_BITS{1'b0}};
      for (b = ENTRIES - 1; b >= 0; b = b - 1) begin
        if (bits[b]) begin
          lowest = b[ENTRY_BITS-1:0];
        end
      end
    end
  endfunction

  reg  [ENTRIES-1:0] entry_valid;
  reg  [ENTRIES-1:0] entry_short;
  reg  [ENTRIES-1:0] entry_inner_remote;
  reg  [ENTRIES-1:0] entry_outer_remote;
  reg  [ENTRIES-1:0] inner_asked;
  reg  [ENTRIES-1:0] outer_asked;
  reg  [3:0]         entry_tag         [0:ENTRIES-1];
  reg  [9:0]         entry_inner_head  [0:ENTRIES-1];
  reg  [1:0]         entry_inner_count [0:ENTRIES-1];
  reg  [9:0]         entry_outer_head  [0:ENTRIES-1];
  reg  [1:0]         entry_outer_count [0:ENTRIES-1];
  reg  [5:0]         entry_row         [0:ENTRIES-1];
  reg  [1:0]         inner_have        [0:ENTRIES-1];
  reg  [1:0]         outer_have        [0:ENTRIES-1];
  reg  [1:0]         entry_index       [0:ENTRIES-1];
  reg  [47:0]        inner_point       [0:2*ENTRIES-1];
  reg  [47:0]        outer_point       [0:2*ENTRIES-1];

  reg  [ENTRIES-1:0] entry_kill;
  reg  [ENTRIES-1:0] entry_flight;
  reg  [ENTRIES-1:0] direct_full;
  reg  [ENTRIES-1:0] inner_need;
  reg  [ENTRIES-1:0] outer_need;
  reg  [ENTRIES-1:0] stream_need;
  reg  [ENTRIES-1:0] direct_can;
  reg  [ENTRIES-1:0] long_can;
  reg  [ENTRIES-1:0] free;

  // one-point neighbour lists kept by row
  // A one-point cell of the neighbour's edge is the remote list of up to three
  // jobs (E', SE' and NE' of three rows). A job takes it from the last two such
  // lists delivered, or waits for a stream of the same row already open, rather
  // than opening a stream of its own.
  reg  [5:0]         kept_row   [0:1];
  reg  [47:0]        kept_far   [0:1];
  reg  [1:0]         kept_ok;
  reg                kept_next;

  reg  [ENTRIES-1:0] remote_one;
  reg  [ENTRIES-1:0] remote_open;
  reg  [ENTRIES-1:0] kept_hit;
  reg  [ENTRIES-1:0] kept_pick;
  reg  [ENTRIES-1:0] remote_wait;
  integer q;

  always @(*) begin
    for (n = 0; n < ENTRIES; n = n + 1) begin
      remote_one[n]  = entry_valid[n] & entry_short[n] &
                       ((entry_inner_remote[n] & (entry_inner_count[n] == 2'd1)) |
                        (entry_outer_remote[n] & (entry_outer_count[n] == 2'd1)));
      remote_open[n] = remote_one[n] &
                       (entry_inner_remote[n] ? (inner_asked[n] & (inner_have[n] == 2'd0)) :
                                                (outer_asked[n] & (outer_have[n] == 2'd0)));
    end
    for (n = 0; n < ENTRIES; n = n + 1) begin
      kept_hit[n]    = remote_one[n] & ~(entry_inner_remote[n] ? inner_asked[n] : outer_asked[n]) &
                       ((kept_ok[0] & (kept_row[0] == entry_row[n])) | (kept_ok[1] & (kept_row[1] == entry_row[n])));
      kept_pick[n]   = kept_ok[1] & (kept_row[1] == entry_row[n]);
      remote_wait[n] = 1'b0;
      for (q = 0; q < ENTRIES; q = q + 1) begin
        if ((q != n) & remote_open[q] & (entry_row[q] == entry_row[n])) begin
          remote_wait[n] = remote_one[n];
        end
      end
    end
  end

  always @(*) begin
    for (n = 0; n < ENTRIES; n = n + 1) begin
      entry_kill[n]  = entry_valid[n] & hit & (s4_tag == entry_tag[n]);
      inner_need[n]  = entry_valid[n] & entry_short[n] & ~entry_inner_remote[n] & ~inner_asked[n];
      outer_need[n]  = entry_valid[n] & entry_short[n] & ~entry_outer_remote[n] & ~outer_asked[n];
      stream_need[n] = entry_valid[n] & entry_short[n] & ~kept_hit[n] & ~remote_wait[n] &
                       ((entry_inner_remote[n] & ~inner_asked[n]) | (entry_outer_remote[n] & ~outer_asked[n]));
      direct_full[n] = entry_valid[n] & entry_short[n] &
                       (inner_have[n] == entry_inner_count[n]) & (outer_have[n] == entry_outer_count[n]);
      long_can[n]    = entry_valid[n] & ~entry_short[n];
      free[n]        = ~entry_valid[n];
    end
  end

  // pairs of several short jobs in turn
  // A start buffer whose job still has a pair in the first three pipeline
  // stages gives way to one whose job has none. A job that hits on its first
  // pair then issues no further pair while other short jobs are ready. Stage
  // four is left out of the choice to keep the hit off the added logic.
  wire direct_spread = |(direct_full & ~entry_flight);

  always @(*) begin
    for (n = 0; n < ENTRIES; n = n + 1) begin
      direct_can[n] = direct_full[n] & ~entry_kill[n] & ~(entry_flight[n] & direct_spread);
    end
  end

  // age order of the start buffers: older[ENTRIES*i+j] is set when entry i came before entry j
  reg [ENTRIES*ENTRIES-1:0] older;

  function automatic [ENTRY_BITS-1:0] oldest;
    input [ENTRIES-1:0]         bits;
    input [ENTRIES*ENTRIES-1:0] order;
    integer a;
    integer b;
    reg     beaten;
    begin
      oldest = {ENTRY_BITS{1'b0}};
      for (a = 0; a < ENTRIES; a = a + 1) begin
        beaten = 1'b0;
        for (b = 0; b < ENTRIES; b = b + 1) begin
          if (bits[b] & order[ENTRIES*b+a]) begin
            beaten = 1'b1;
          end
        end
        if (bits[a] & ~beaten) begin
          oldest = a[ENTRY_BITS-1:0];
        end
      end
    end
  endfunction

  // a start buffer whose short job issues its last pair takes a new job in the same cycle
  wire       pick_direct;
  wire       direct_last;
  wire       direct_free;
  wire [ENTRY_BITS-1:0] direct_entry;
  wire [ENTRY_BITS-1:0] free_entry = (|free) ? lowest(free) : direct_entry;

  assign job_ready = ((|free) | direct_free) & ~clear;
  wire   accept    = job_valid & job_ready;

  // waiting job of the slots
  reg         queued;
  reg  [3:0]  queue_tag;
  reg  [9:0]  queue_inner_head;
  reg  [2:0]  queue_inner_max;
  reg         queue_inner_remote;
  reg  [9:0]  queue_outer_head;
  reg         queue_outer_remote;
  reg  [5:0]  queue_remote_row;

  // slot handshakes
  wire [1:0]  slot_free;
  wire [1:0]  take;
  wire [1:0]  ready;
  wire [1:0]  pick;
  wire [1:0]  slot_kill;
  wire [1:0]  pair_last;
  wire [95:0] pair_near;
  wire [95:0] pair_far;
  wire [7:0]  slot_tag;
  wire [1:0]  ask;
  wire [1:0]  ask_fill;
  wire [39:0] ask_fields;
  wire [1:0]  outer_room;
  wire [1:0]  adopt;
  wire [1:0]  adopt_go;

  // a longer job goes straight to a free waiting register
  wire [ENTRY_BITS-1:0] long_entry  = oldest(long_can, older);
  wire       queue_room  = (~queued | (|take)) & ~clear;
  wire       job_long    = (job_inner_count == 2'd3) | (job_outer_count == 2'd3);
  wire       queue_entry = (|long_can) & queue_room;
  wire       queue_job   = accept & job_long & ~(|long_can) & queue_room;
  wire       queue_load  = queue_entry | queue_job;

  always @(posedge clk) begin
    if (queue_job) begin
      queue_tag          <= job_tag;
      queue_inner_head   <= job_inner_head;
      queue_inner_max    <= (job_inner_count == 2'd3) ? 3'd4 : {1'b0, job_inner_count};
      queue_inner_remote <= job_inner_remote;
      queue_outer_head   <= job_outer_head;
      queue_outer_remote <= job_outer_remote;
      queue_remote_row   <= job_remote_row;
    end else if (queue_entry) begin
      queue_tag          <= entry_tag[long_entry];
      queue_inner_head   <= entry_inner_head[long_entry];
      queue_inner_max    <= (entry_inner_count[long_entry] == 2'd3) ? 3'd4 : {1'b0, entry_inner_count[long_entry]};
      queue_inner_remote <= entry_inner_remote[long_entry];
      queue_outer_head   <= entry_outer_head[long_entry];
      queue_outer_remote <= entry_outer_remote[long_entry];
      queue_remote_row   <= entry_row[long_entry];
    end
  end

  // a slot that holds the waiting job's first chunk takes that job
  assign take[0] = queued & slot_free[0] & (adopt[0] | ~(slot_free[1] & adopt[1])) & ~clear;
  assign take[1] = queued & slot_free[1] & ~take[0] & ~clear;

  always @(posedge clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
    end else if (clear) begin
      queued <= 1'b0;
    end else if (queue_load) begin
      queued <= 1'b1;
    end else if (|take) begin
      queued <= 1'b0;
    end
  end

  // point reads of short jobs, one walker for inner lists and one for outer lists
  // A walker that is on the last read of a counted list starts the next list in
  // the same cycle, so that back-to-back short jobs read one point a cycle.
  wire        inner_busy;
  wire        inner_ending;
  wire        inner_arrive;
  wire [47:0] inner_word;
  wire        outer_busy;
  wire        outer_ending;
  wire        outer_arrive_short;
  wire [47:0] outer_word_short;
  reg  [ENTRY_BITS-1:0] inner_entry;
  reg  [9:0]  inner_slot;
  reg         inner_single;
  reg  [ENTRY_BITS-1:0] outer_entry;

  wire [ENTRY_BITS-1:0] inner_pick  = oldest(inner_need, older);
  wire [ENTRY_BITS-1:0] outer_pick  = oldest(outer_need, older);
  wire       inner_start = (|inner_need) & (~inner_busy | inner_ending) & ~clear;
  wire       outer_start = (|outer_need) & (~outer_busy | outer_ending) & ~clear;

  stripe_walker u_inner_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (inner_start),
    .start_slot  (entry_inner_head[inner_pick]),
    .start_max   ({1'b0, entry_inner_count[inner_pick]}),
    .go          (1'b1),
    .stop        (clear),
    .busy        (inner_busy),
    .ending      (inner_ending),
    .bank_req    (bank_req[2]),
    .bank_slot   (bank_slot[29:20]),
    .bank_gnt    (bank_gnt[2]),
    .bank_rdata  (bank_rdata[191:128]),
    .point_valid (inner_arrive),
    .point_data  (inner_word),
    .point_last  (),
    .point_next  ()
  );

  stripe_walker u_outer_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (outer_start),
    .start_slot  (entry_outer_head[outer_pick]),
    .start_max   ({1'b0, entry_outer_count[outer_pick]}),
    .go          (1'b1),
    .stop        (clear),
    .busy        (outer_busy),
    .ending      (outer_ending),
    .bank_req    (bank_req[3]),
    .bank_slot   (bank_slot[39:30]),
    .bank_gnt    (bank_gnt[3]),
    .bank_rdata  (bank_rdata[255:192]),
    .point_valid (outer_arrive_short),
    .point_data  (outer_word_short),
    .point_last  (),
    .point_next  ()
  );

  always @(posedge clk) begin
    if (inner_start) begin
      inner_entry <= inner_pick;
    end
    if (inner_start) begin
      inner_slot   <= entry_inner_head[inner_pick];
      inner_single <= (entry_inner_count[inner_pick] == 2'd1);
    end
    if (outer_start) begin
      outer_entry <= outer_pick;
    end
  end

  // seam streams in order of request: the slots' streams, one at a time, and
  // the remote lists of short jobs, whose points land in their start buffers
  reg        stream_open;
  reg        stream_owner;
  reg        stream_fill;
  reg  [ENTRY_BITS:0] stream_dest [0:3];
  reg  [3:0] stream_drop;
  reg  [1:0] stream_head;
  reg  [1:0] stream_tail;
  reg  [2:0] stream_count;
  reg  [1:0] stream_at;

  wire       seam_pick   = ~ask[0];
  wire       owner_kill  = slot_kill[stream_owner];
  wire       stream_ending;
  wire       slot_ask    = (|ask) & (~stream_open | stream_ending);
  wire [ENTRY_BITS-1:0] stream_pick = oldest(stream_need, older);
  wire       pick_inner  = entry_inner_remote[stream_pick];

  wire       front_valid_stream = (stream_count != 3'd0);
  wire [ENTRY_BITS:0] front_dest = stream_dest[stream_head];
  wire       front_drop  = stream_drop[stream_head];
  wire       front_slot  = front_dest[ENTRY_BITS];
  wire [ENTRY_BITS-1:0] buffer_entry = front_dest[ENTRY_BITS-1:0];

  assign seam_req   = (slot_ask | (|stream_need)) & (stream_count != 3'd4) & ~clear;
  assign seam_row   = ~slot_ask ? entry_row[stream_pick] :
                      seam_pick ? ask_fields[25:20] : ask_fields[5:0];
  assign seam_start = ~slot_ask ? 11'h400 :
                      seam_pick ? ask_fields[36:26] : ask_fields[16:6];
  assign seam_max   = ~slot_ask ? {1'b0, pick_inner ? entry_inner_count[stream_pick] : entry_outer_count[stream_pick]} :
                      seam_pick ? ask_fields[39:37] : ask_fields[19:17];
  assign seam_ready = front_valid_stream &
                      (front_drop | ~front_slot | (~owner_kill & (stream_fill | outer_room[stream_owner])));

  wire seam_take   = seam_valid & seam_ready;
  // a slot may ask for its next stream in the cycle its open stream ends
  assign stream_ending = seam_take & front_slot & ~front_drop & seam_last;
  wire seam_begin  = seam_req & seam_gnt;
  wire slot_begin  = seam_begin & slot_ask;
  wire slot_take   = seam_take & front_slot & ~front_drop;
  wire buffer_take = seam_take & ~front_slot & ~front_drop;

  always @(posedge clk) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
    end else if (clear) begin
      stream_open <= 1'b0;
    end else if (stream_open & owner_kill) begin
      stream_open <= 1'b0;
    end else if (slot_begin) begin
      stream_open <= 1'b1;
    end else if (slot_take & seam_last) begin
      stream_open <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (slot_begin) begin
      stream_owner <= seam_pick;
      stream_fill  <= seam_pick ? ask_fill[1] : ask_fill[0];
      stream_at    <= stream_tail;
    end
  end

  // a killed slot's stream stays in order and is read out and dropped
  always @(posedge clk) begin
    if (!rst_n) begin
      stream_head  <= 2'd0;
      stream_tail  <= 2'd0;
      stream_count <= 3'd0;
      stream_drop  <= 4'd0;
    end else if (clear) begin
      stream_head  <= 2'd0;
      stream_tail  <= 2'd0;
      stream_count <= 3'd0;
      stream_drop  <= 4'd0;
    end else begin
      if (seam_begin) begin
        stream_tail <= stream_tail + 2'd1;
        stream_drop[stream_tail] <= 1'b0;
      end
      if (stream_open & owner_kill) begin
        stream_drop[stream_at] <= 1'b1;
      end
      if (seam_take & seam_last) begin
        stream_head <= stream_head + 2'd1;
      end
      if (seam_begin & ~(seam_take & seam_last)) begin
        stream_count <= stream_count + 3'd1;
      end else if (~seam_begin & seam_take & seam_last) begin
        stream_count <= stream_count - 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (seam_begin) begin
      stream_dest[stream_tail] <= slot_ask ? {1'b1, {(ENTRY_BITS-1){1'b0}}, seam_pick} : {1'b0, stream_pick};
    end
  end

  // inner point sharing
  // The jobs of a one-point cell follow each other with that cell as their
  // inner list, so a one-point inner list that the inner walker is reading,
  // is delivering or delivered last is taken from there and not read again.
  // The match is made when the job enters its start buffer, which keeps it
  // off the walker start.
  reg         kept_valid;
  reg  [9:0]  kept_slot;
  reg  [47:0] kept_point;

  wire single_arrive = inner_arrive & inner_single;
  wire job_single    = ~job_inner_remote & (job_inner_count == 2'd1) & (job_outer_count != 2'd3);
  wire share_now     = job_single & single_arrive & (job_inner_head == inner_slot);
  wire share_later   = job_single & ~share_now &
                       ((inner_start & (entry_inner_count[inner_pick] == 2'd1) &
                         (job_inner_head == entry_inner_head[inner_pick])) |
                        (~inner_start & inner_busy & inner_single & ~inner_arrive & (job_inner_head == inner_slot)));
  wire share_kept    = job_single & ~share_now & ~share_later & kept_valid & (job_inner_head == kept_slot);

  reg [ENTRIES-1:0] share;
  always @(*) begin
    for (n = 0; n < ENTRIES; n = n + 1) begin
      share[n] = single_arrive & entry_valid[n] & entry_short[n] & ~entry_inner_remote[n] & inner_asked[n] &
                 (inner_have[n] == 2'd0) & (entry_inner_count[n] == 2'd1) & (entry_inner_head[n] == inner_slot);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
    end else if (clear) begin
      kept_valid <= 1'b0;
    end else if (single_arrive) begin
      kept_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (single_arrive) begin
      kept_slot  <= inner_slot;
      kept_point <= inner_word;
    end
  end

  // a delivered one-point neighbour list replaces the older of the two kept
  wire keep_far = buffer_take & remote_one[buffer_entry];

  always @(posedge clk) begin
    if (!rst_n) begin
      kept_ok   <= 2'b00;
      kept_next <= 1'b0;
    end else if (clear) begin
      kept_ok   <= 2'b00;
      kept_next <= 1'b0;
    end else if (keep_far) begin
      kept_ok[kept_next] <= 1'b1;
      kept_next          <= ~kept_next;
    end
  end

  always @(posedge clk) begin
    if (keep_far) begin
      kept_row[kept_next] <= entry_row[buffer_entry];
      kept_far[kept_next] <= seam_data;
    end
  end

  // start buffer updates
  assign     direct_entry = oldest(direct_can, older);
  wire       direct_ready = |direct_can;

  assign direct_free = pick_direct & direct_last;

  always @(posedge clk) begin
    for (n = 0; n < ENTRIES; n = n + 1) begin
      if (!rst_n) begin
        entry_valid[n] <= 1'b0;
      end else if (clear) begin
        entry_valid[n] <= 1'b0;
      end else if (accept & ~queue_job & (free_entry == n[ENTRY_BITS-1:0])) begin
        entry_valid[n] <= 1'b1;
      end else if (entry_kill[n] | (pick_direct & direct_last & (direct_entry == n[ENTRY_BITS-1:0])) |
                   (queue_entry & (long_entry == n[ENTRY_BITS-1:0]))) begin
        entry_valid[n] <= 1'b0;
      end
    end
  end

  // a new entry is younger than every entry in use
  integer m;
  always @(posedge clk) begin
    for (n = 0; n < ENTRIES; n = n + 1) begin
      for (m = 0; m < ENTRIES; m = m + 1) begin
        if (accept & ~queue_job & (free_entry == n[ENTRY_BITS-1:0])) begin
          older[ENTRIES*n+m] <= 1'b0;
          older[ENTRIES*m+n] <= entry_valid[m] & (m != n);
        end
      end
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < ENTRIES; n = n + 1) begin
      if (accept & (free_entry == n[ENTRY_BITS-1:0])) begin
        entry_tag[n]          <= job_tag;
        entry_inner_head[n]   <= job_inner_head;
        entry_inner_count[n]  <= job_inner_count;
        entry_inner_remote[n] <= job_inner_remote;
        entry_outer_head[n]   <= job_outer_head;
        entry_outer_count[n]  <= job_outer_count;
        entry_outer_remote[n] <= job_outer_remote;
        entry_row[n]          <= job_remote_row;
        entry_short[n]        <= (job_inner_count != 2'd3) & (job_outer_count != 2'd3);
      end
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < ENTRIES; n = n + 1) begin
      if (accept & (free_entry == n[ENTRY_BITS-1:0])) begin
        inner_asked[n] <= share_now | share_later | share_kept;
        outer_asked[n] <= 1'b0;
        inner_have[n]  <= {1'b0, share_now | share_kept};
        outer_have[n]  <= 2'd0;
        entry_index[n] <= 2'd0;
      end else begin
        if ((inner_start & (inner_pick == n[ENTRY_BITS-1:0])) | (kept_hit[n] & entry_inner_remote[n]) |
            (seam_begin & ~slot_ask & pick_inner & (stream_pick == n[ENTRY_BITS-1:0]))) begin
          inner_asked[n] <= 1'b1;
        end
        if ((outer_start & (outer_pick == n[ENTRY_BITS-1:0])) | (kept_hit[n] & entry_outer_remote[n]) |
            (seam_begin & ~slot_ask & ~pick_inner & (stream_pick == n[ENTRY_BITS-1:0]))) begin
          outer_asked[n] <= 1'b1;
        end
        if ((inner_arrive & ~inner_single & (inner_entry == n[ENTRY_BITS-1:0])) | share[n] |
            (kept_hit[n] & entry_inner_remote[n]) |
            (buffer_take & entry_inner_remote[n] & (buffer_entry == n[ENTRY_BITS-1:0]))) begin
          inner_have[n] <= inner_have[n] + 2'd1;
        end
        if ((outer_arrive_short & (outer_entry == n[ENTRY_BITS-1:0])) | (kept_hit[n] & entry_outer_remote[n]) |
            (buffer_take & entry_outer_remote[n] & (buffer_entry == n[ENTRY_BITS-1:0]))) begin
          outer_have[n] <= outer_have[n] + 2'd1;
        end
        if (pick_direct & (direct_entry == n[ENTRY_BITS-1:0])) begin
          entry_index[n] <= entry_index[n] + 2'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (inner_arrive & ~inner_single) begin
      inner_point[{inner_entry, inner_have[inner_entry][0]}] <= inner_word;
    end
    for (n = 0; n < ENTRIES; n = n + 1) begin
      if (share[n]) begin
        inner_point[2*n] <= inner_word;
      end
      if (kept_hit[n] & entry_inner_remote[n]) begin
        inner_point[2*n] <= kept_far[kept_pick[n]];
      end
    end
    if (buffer_take & entry_inner_remote[buffer_entry]) begin
      inner_point[{buffer_entry, inner_have[buffer_entry][0]}] <= seam_data;
    end
    if (accept & ~queue_job & (share_now | share_kept)) begin
      inner_point[{free_entry, 1'b0}] <= share_now ? inner_word : kept_point;
    end
  end

  always @(posedge clk) begin
    if (outer_arrive_short) begin
      outer_point[{outer_entry, outer_have[outer_entry][0]}] <= outer_word_short;
    end
    if (buffer_take & entry_outer_remote[buffer_entry]) begin
      outer_point[{buffer_entry, outer_have[buffer_entry][0]}] <= seam_data;
    end
    for (n = 0; n < ENTRIES; n = n + 1) begin
      if (kept_hit[n] & entry_outer_remote[n]) begin
        outer_point[2*n] <= kept_far[kept_pick[n]];
      end
    end
  end

  // pairs of a short job, outer point by outer point, then in inner list order
  wire [1:0]  direct_index = entry_index[direct_entry];
  wire        inner_two    = entry_inner_count[direct_entry][1];
  wire        outer_two    = entry_outer_count[direct_entry][1];
  wire        inner_select = inner_two & direct_index[0];
  wire        outer_select = inner_two ? direct_index[1] : direct_index[0];
  wire [47:0] direct_near  = inner_point[{direct_entry, inner_select}];
  wire [47:0] direct_far   = outer_point[{direct_entry, outer_select}];

  assign direct_last = (direct_index == {inner_two & outer_two, inner_two | outer_two});

  // pair issue: the slots take turns, and the start buffers take every other cycle when both have a pair
  reg turn;
  reg direct_turn;

  assign pick_direct = direct_ready & (~(|ready) | direct_turn);
  assign pick[1]     = ready[1] & ~pick_direct & (~ready[0] | turn);
  assign pick[0]     = ready[0] & ~pick_direct & ~pick[1];

  wire issue = (|pick) | pick_direct;

  // Whether a job has a pair in stages one to three is kept in a register
  // for each start buffer, set from the next cycle's stage tags and the
  // buffer's next tag, so the choice does not wait on the tag compares.
  wire [3:0] issue_tag = pick_direct ? entry_tag[direct_entry] : pick[1] ? slot_tag[7:4] : slot_tag[3:0];
  wire       s1_next   = issue & ~clear;
  wire       s2_next   = s1_valid & ~clear & ~(hit & (s1_tag == s4_tag));
  wire       s3_next   = s2_valid & ~clear & ~(hit & (s2_tag == s4_tag));
  reg  [3:0] entry_tag_next [0:ENTRIES-1];

  always @(*) begin
    for (n = 0; n < ENTRIES; n = n + 1)
      entry_tag_next[n] = (accept & (free_entry == n[ENTRY_BITS-1:0])) ? job_tag : entry_tag[n];
  end

  always @(posedge clk) begin
    for (n = 0; n < ENTRIES; n = n + 1) begin
      if (!rst_n)
        entry_flight[n] <= 1'b0;
      else
        entry_flight[n] <= (s1_next & (issue_tag == entry_tag_next[n])) |
                           (s2_next & (s1_tag == entry_tag_next[n])) |
                           (s3_next & (s2_tag == entry_tag_next[n]));
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      turn        <= 1'b0;
      direct_turn <= 1'b0;
    end else begin
      if ((&ready) & ~pick_direct) begin
        turn <= pick[0];
      end
      if (direct_ready & (|ready)) begin
        direct_turn <= ~pick_direct;
      end
    end
  end

  // job slots, each with its own walker on its own bank port
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_slot
      reg  [2:0]  state;
      reg  [3:0]  tag;
      reg  [2:0]  inner_max;
      reg         inner_remote;
      reg  [9:0]  outer_head;
      reg         outer_remote;
      reg  [5:0]  remote_row;
      reg  [10:0] fetch;
      reg         first_fetch;
      reg         walk_fill;
      reg  [1:0]  fill_count;
      reg         adopted;
      reg  [10:0] adopt_next;
      reg         early;

      reg  [47:0] inner [0:7];
      reg  [1:0]  top   [0:1];
      reg  [1:0]  chunk [0:1];
      reg         current;
      reg  [1:0]  index;

      reg  [47:0] queue_point [0:3];
      reg  [3:0]  queue_last;
      reg  [2:0]  queue_count;

      wire kill  = hit & (s4_tag == tag) & (state != IDLE);
      wire spare = ~current;

      wire        walker_busy;
      wire        walker_valid;
      wire [47:0] walker_data;
      wire        walker_last;
      wire [10:0] walker_next;

      assign slot_free[s]       = (state == IDLE);
      assign slot_kill[s]       = kill;
      assign slot_tag[4*s +: 4] = tag;
      assign adopt[s]           = adopted;

      // on its last chunk, a slot whose walker is free fetches the waiting job's first chunk
      wire drop        = adopted & take[1-s];
      wire adopt_ready = adopted & (chunk[spare] == READY);
      wire take_run    = take[s] & adopt_ready;

      assign adopt_go[s] = queued & ~queue_inner_remote & ~(|adopt) & (state == RUN) & ~walker_busy &
                           (chunk[spare] == EMPTY) & fetch[10] & ~kill & ~slot_free[1-s] & ~clear &
                           ((s == 0) | ~adopt_go[0]);

      always @(posedge clk) begin
        if (!rst_n) begin
          adopted <= 1'b0;
        end else if (clear | take[s] | drop) begin
          adopted <= 1'b0;
        end else if (adopt_go[s]) begin
          adopted <= 1'b1;
        end
      end

      // the spare buffer takes the next chunk as soon as the walker is free
      wire fill_need  = (state != IDLE) & (state != OUTER_START) & (chunk[spare] == EMPTY) & ~fetch[10] & ~kill;
      wire fill_go    = fill_need & ~inner_remote & ~walker_busy & ~clear;
      wire take_fill  = take[s] & ~queue_inner_remote & ~adopted;
      wire fill_start = take_fill | fill_go | adopt_go[s];
      wire seam_here  = slot_begin & (seam_pick == s[0]);
      wire fill_open  = seam_here & ask_fill[s];
      wire stream_in  = slot_take & (stream_owner == s[0]);

      // next chunk's outer walk or stream
      // The outer list starts again behind the current chunk in the outer
      // queue, from the walker once the spare half holds the next chunk, or as
      // a stream once a next chunk is known, so a chunk change costs no cycle.
      wire early_ready = (state == RUN) & ~adopted & ~early & ~kill & ~clear;
      wire early_go    = early_ready & (chunk[spare] == READY) & ~outer_remote & ~walker_busy;
      wire early_ask   = early_ready & ((chunk[spare] != EMPTY) | ~fetch[10]) & outer_remote;
      wire early_now   = early_go | (early_ask & seam_here);

      wire outer_go   = (state == OUTER_START) | (take_run & ~queue_outer_remote) | early_go;
      wire walk_start = fill_start | outer_go;
      wire [9:0] start_slot = take_run ? queue_outer_head : ((state == OUTER_START) | early_go) ? outer_head :
                              (take[s] | adopt_go[s]) ? queue_inner_head : fetch[9:0];
      wire [2:0] start_max  = outer_go ? 3'd0 : (take[s] | adopt_go[s]) ? queue_inner_max : inner_max;
      wire room = (queue_count + {2'b00, walker_valid & ~walk_fill}) < 3'd4;

      stripe_walker u_walker (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (walk_start),
        .start_slot  (start_slot),
        .start_max   (start_max),
        .go          (fill_start | (walk_fill & ~outer_go) | room),
        .stop        ((kill & ~adopted) | drop | clear),
        .busy        (walker_busy),
        .ending      (),
        .bank_req    (bank_req[s]),
        .bank_slot   (bank_slot[10*s +: 10]),
        .bank_gnt    (bank_gnt[s]),
        .bank_rdata  (bank_rdata[64*s +: 64]),
        .point_valid (walker_valid),
        .point_data  (walker_data),
        .point_last  (walker_last),
        .point_next  (walker_next)
      );

      always @(posedge clk) begin
        if (fill_start) begin
          walk_fill <= 1'b1;
        end else if ((take[s] & ~adopted) | outer_go) begin
          walk_fill <= 1'b0;
        end
      end

      // chunk fill from the walker or the seam stream
      wire        fill_arrive = walk_fill ? walker_valid : (stream_in & stream_fill);
      wire [47:0] fill_word   = walk_fill ? walker_data : seam_data;
      wire        fill_end    = walk_fill ? walker_last : seam_last;
      wire [10:0] fill_next   = walk_fill ? walker_next : seam_next;
      wire        filled      = fill_arrive & fill_end & ~(kill & ~adopted) & ~drop;

      always @(posedge clk) begin
        if (fill_start | fill_open) begin
          fill_count <= 2'd0;
        end else if (fill_arrive) begin
          fill_count <= fill_count + 2'd1;
        end
      end

      always @(posedge clk) begin
        if (fill_arrive) begin
          inner[{spare, fill_count}] <= fill_word;
        end
      end

      always @(posedge clk) begin
        if (filled) begin
          top[spare] <= fill_count;
        end
      end

      always @(posedge clk) begin
        if (take[s] & adopted) begin
          fetch       <= filled ? fill_next : adopt_next;
          first_fetch <= 1'b0;
        end else if (take[s]) begin
          fetch       <= {1'b0, queue_inner_head};
          first_fetch <= 1'b1;
        end else if (filled & ~adopted) begin
          fetch       <= fill_next;
          first_fetch <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (filled & adopted) begin
          adopt_next <= fill_next;
        end
      end

      // outer points, from the walker or the seam stream
      wire        outer_arrive = (state == RUN) & (outer_remote ? (stream_in & ~stream_fill) : (walker_valid & ~walk_fill));
      wire [47:0] outer_word   = outer_remote ? seam_data : walker_data;
      wire        outer_end    = outer_remote ? seam_last : walker_last;

      wire        front_valid = (queue_count != 3'd0) | outer_arrive;
      wire [47:0] front       = (queue_count != 3'd0) ? queue_point[0] : outer_word;
      wire        front_last  = (queue_count != 3'd0) ? queue_last[0] : outer_end;
      wire        pop         = pick[s] & (index == top[current]);
      wire        chunk_end   = pop & front_last;
      wire        more        = ((chunk[spare] != EMPTY) & ~adopted) | ~fetch[10];
      wire        job_end     = chunk_end & ~more;
      wire        swap_now    = ((chunk[spare] == READY) | filled) & ((state == FILL) | chunk_end) & ~adopted;

      assign outer_room[s] = (state == RUN) & (queue_count != 3'd4);
      assign ready[s]      = (state == RUN) & front_valid & ~kill;
      assign pair_near[48*s +: 48] = inner[{current, index}];
      assign pair_far[48*s +: 48]  = front;
      assign pair_last[s]  = job_end;

      // seam requests: a neighbour's inner chunk, or its outer list
      assign ask[s]      = ((fill_need & inner_remote) | (state == SEAM_OUTER) | early_ask) & ~kill & ((s == 0) | ~ask[0]);
      assign ask_fill[s] = inner_remote;
      assign ask_fields[20*s +: 20] = {inner_remote ? inner_max : 3'd0,
                                       (inner_remote & ~first_fetch) ? fetch : 11'h400,
                                       remote_row};

      always @(posedge clk) begin
        if (!rst_n) begin
          queue_count <= 3'd0;
        end else if (clear | kill | (state != RUN)) begin
          queue_count <= 3'd0;
        end else begin
          queue_count <= queue_count + {2'b00, outer_arrive} - {2'b00, pop};
        end
      end

      // an arriving point goes behind the points that stay, a popped point moves the rest up
      wire [2:0] queue_place = queue_count - {2'b00, pop};
      wire       queue_keep  = (queue_count != 3'd0) | ~pop;

      genvar e;
      for (e = 0; e < 4; e = e + 1) begin : g_queue
        always @(posedge clk) begin
          if (outer_arrive & queue_keep & (queue_place == e)) begin
            queue_point[e] <= outer_word;
            queue_last[e]  <= outer_end;
          end else if (pop & (e < 3)) begin
            queue_point[e] <= queue_point[(e < 3) ? e + 1 : e];
            queue_last[e]  <= queue_last[(e < 3) ? e + 1 : e];
          end
        end
      end

      always @(posedge clk) begin
        if ((state != RUN) | pop) begin
          index <= 2'd0;
        end else if (pick[s]) begin
          index <= index + 2'd1;
        end
      end

      // chunk buffer states
      integer b;
      always @(posedge clk) begin
        for (b = 0; b < 2; b = b + 1) begin
          if (!rst_n) begin
            chunk[b] <= EMPTY;
          end else if (clear | (kill & (~adopted | (current == b[0])))) begin
            chunk[b] <= EMPTY;
          end else if (drop & (spare == b[0])) begin
            chunk[b] <= EMPTY;
          end else if ((fill_start | fill_open) & (spare == b[0])) begin
            chunk[b] <= FILLING;
          end else if (take[s] & ~(adopted & (spare == b[0]))) begin
            chunk[b] <= EMPTY;
          end else if (filled & (spare == b[0])) begin
            chunk[b] <= READY;
          end else if (chunk_end & (current == b[0])) begin
            chunk[b] <= EMPTY;
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          early <= 1'b0;
        end else if (clear | kill | swap_now | (state != RUN)) begin
          early <= 1'b0;
        end else if (early_now) begin
          early <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          current <= 1'b0;
        end else if ((swap_now & ~kill) | take_run) begin
          current <= spare;
        end
      end

      // job registers
      always @(posedge clk) begin
        if (take[s]) begin
          tag          <= queue_tag;
          inner_max    <= queue_inner_max;
          inner_remote <= queue_inner_remote;
          outer_head   <= queue_outer_head;
          outer_remote <= queue_outer_remote;
          remote_row   <= queue_remote_row;
        end
      end

      // slot sequence
      always @(posedge clk) begin
        if (!rst_n) begin
          state <= IDLE;
        end else if (clear | kill) begin
          state <= IDLE;
        end else begin
          case (state)
            IDLE: begin
              if (take_run) begin
                state <= queue_outer_remote ? SEAM_OUTER : RUN;
              end else if (take[s]) begin
                state <= FILL;
              end
            end
            FILL: begin
              if (swap_now) begin
                state <= outer_remote ? SEAM_OUTER : OUTER_START;
              end
            end
            OUTER_START: begin
              state <= RUN;
            end
            RUN: begin
              if (job_end) begin
                state <= IDLE;
              end else if (swap_now) begin
                state <= (early | early_now) ? RUN : outer_remote ? SEAM_OUTER : OUTER_START;
              end else if (chunk_end) begin
                state <= FILL;
              end
            end
            SEAM_OUTER: begin
              if (seam_here) begin
                state <= RUN;
              end
            end
            default: begin
              state <= IDLE;
            end
          endcase
        end
      end
    end
  endgenerate

  // stage 1: differences
  wire [47:0] far  = pick_direct ? direct_far : pick[1] ? pair_far[95:48] : pair_far[47:0];
  wire [47:0] near = pick_direct ? direct_near : pick[1] ? pair_near[95:48] : pair_near[47:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s1_next;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      s1_tag  <= issue_tag;
      s1_last <= pick_direct ? direct_last : |(pick & pair_last);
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
      s2_valid <= s2_next;
      s3_valid <= s3_next;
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
      s4_valid <= s3_valid & ~clear & ~(hit & (s3_tag == s4_tag));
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
