module stripe_idfill (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         start,
  input  wire         answers_open,
  output reg          done,
  input  wire [1:0]   stripe_id,

  output wire [5:0]   occ_row,
  input  wire [15:0]  occ_bits,
  input  wire [127:0] occ_halves,

  output wire         lab_req,
  output wire [5:0]   lab_row,
  input  wire         lab_gnt,
  input  wire [191:0] lab_rdata,

  output wire         cb_req,
  output wire         cb_we,
  output wire [7:0]   cb_addr,
  output wire [127:0] cb_wdata,
  input  wire         cb_gnt,
  input  wire [127:0] cb_rdata,

  output wire         rq_valid,
  output wire [11:0]  rq_label,
  input  wire         rs_valid,
  input  wire [11:0]  rs_root,

  output wire [9:0]   wr_req,
  output wire [99:0]  wr_slot,
  output wire [119:0] wr_id,

  output wire [9:0]   rd_req,
  output wire [99:0]  rd_slot,
  input  wire [9:0]   rd_gnt,
  input  wire [9:0]   rd_rvalid,
  input  wire [119:0] rd_link,

  input  wire [2:0]   entry_count,
  input  wire [69:0]  entry_cell,
  input  wire [69:0]  entry_slot
);

  localparam WALKERS = 10;
  localparam ENTRIES = 7;

  localparam [3:0] STATE_IDLE      = 4'd0;
  localparam [3:0] STATE_SCAN      = 4'd1;
  localparam [3:0] STATE_HEAD_HIGH = 4'd2;
  localparam [3:0] STATE_WAIT      = 4'd3;
  localparam [3:0] STATE_DECIDE    = 4'd4;
  localparam [3:0] STATE_QUERY     = 4'd5;
  localparam [3:0] STATE_LOOKUP    = 4'd9;
  localparam [3:0] STATE_FETCH     = 4'd10;
  localparam [3:0] STATE_EMIT      = 4'd11;
  localparam [3:0] STATE_FINISH    = 4'd12;
  localparam [3:0] STATE_HOLD      = 4'd13;

  // Until the table answers, rows are taken in defer mode: cells that need an
  // answer stay behind and the rest go to the walkers. Catch-up mode then
  // takes the deferred cells, row by row in order, and normal mode the rows
  // after, so the answers are still used in the order they were asked.
  localparam [1:0] MODE_DEFER      = 2'd0;
  localparam [1:0] MODE_CATCH      = 2'd1;
  localparam [1:0] MODE_NORMAL     = 2'd2;

  reg [3:0]   state;
  reg [5:0]   row;
  reg [15:0]  row_occ;
  reg [15:0]  todo;
  reg [191:0] cell_id;
  reg [159:0] cell_head;
  reg [15:0]  cell_flag;
  reg [15:0]  cell_self;

  // lowest cell of a mask
  function automatic [4:0] lowest;
    input [15:0] mask;
    integer n;
    begin
      lowest = 5'd0;
      for (n = 15; n >= 0; n = n - 1) begin
        if (mask[n])
          lowest = {1'b1, n[3:0]};
      end
    end
  endfunction

  wire [4:0]  first = lowest(todo);
  wire [3:0]  first_cell = first[3:0];
  wire [15:0] first_bit = {15'd0, first[4]} << first_cell;

  wire [15:0] candidates = row_occ & cell_flag & cell_self;
  wire [15:0] followers = row_occ & ~cell_self;

  wire [11:0] first_id = cell_id[12*first_cell +: 12];
  wire [9:0]  first_label = {first_id[11:6], first_id[3:0]};
  wire        same_row = (first_label[9:4] == row);
  wire [11:0] leader_id = cell_id[12*first_label[3:0] +: 12];

  // cells with the first cell's label
  // A lookup settles every cell that shares the label in one cycle, because
  // the label alone decides the ID and the pass mark.
  reg  [15:0] label_group;
  integer     g;

  always @(*) begin
    for (g = 0; g < 16; g = g + 1)
      label_group[g] = todo[g] & ({cell_id[12*g+6 +: 6], cell_id[12*g +: 4]} == first_label);
  end

  // last root word read
  reg         cache_valid;
  reg [6:0]   cache_address;
  reg [127:0] cache_word;
  wire        cache_hit = cache_valid & (cache_address == first_label[9:3]);

  // root words written this tile
  // Only a component's first cell is sure to end the sweeps with its seam
  // flag, so every other cell looks up its label's root entry. A word left
  // unwritten still holds link masks and means no root.
  reg  [127:0] root_written;
  wire         first_written = root_written[first_label[9:3]];
  wire         any_written = |root_written;

  // A follower keeps its label as ID when its first cell lies in this row and
  // is not flagged, or when no root word has been written yet in this tile.
  reg  [15:0] settled;
  reg  [15:0] in_row;
  integer     c;

  always @(*) begin
    for (c = 0; c < 16; c = c + 1) begin
      in_row[c] = (cell_id[12*c+6 +: 6] == row);
      if (in_row[c])
        settled[c] = ~candidates[cell_id[12*c +: 4]];
      else
        settled[c] = ~any_written;
    end
  end

  wire [15:0] work = followers & ~settled;
  wire [15:0] row_dependent = followers & in_row & ~settled;
  wire [15:0] other_row = followers & ~in_row;

  // rows taken in defer mode, with their flagged first cells and deferred cells
  reg  [1:0]  mode;
  reg  [63:0] candidate_rows;
  reg  [63:0] deferred_rows;
  reg  [5:0]  resume_row;
  reg         resume_valid;
  reg  [15:0] keep;
  reg  [15:0] keep_next;

  wire defer = (mode == MODE_DEFER);
  wire catch_up = (mode == MODE_CATCH);
  wire leader_deferred = candidate_rows[first_label[9:4]];
  wire lookup_pass = first[4] & ~same_row & (defer | (catch_up & ~leader_deferred));

  // Catch-up writes a root word only where a cell left behind in a later row
  // waits for it, or where normal rows follow that may read it.
  reg  [127:0] root_wanted;
  wire         write_all = ~catch_up | resume_valid;
  wire         root_low_due = (candidates[7:0] != 8'd0) & (write_all | root_wanted[{row, 1'b0}]);
  wire         root_high_due = (candidates[15:8] != 8'd0) & (write_all | root_wanted[{row, 1'b1}]);

  // Lowest set bit of a 64-row mask, as a tree of six levels of pairs: each
  // pair keeps the lower half's row if that half has a mark, else the upper
  // half's row with the level's bit set. A loop over the rows in order would
  // synthesize as a chain of 64 steps.
  function automatic [6:0] lowest_row;
    input [63:0] mask;
    reg [63:0]  any;
    reg [383:0] at;
    integer lvl, k;
    begin
      any = mask;
      at = 384'd0;
      for (lvl = 0; lvl < 6; lvl = lvl + 1) begin
        for (k = 0; k < (32 >> lvl); k = k + 1) begin
          at[6*k +: 6] = any[2*k] ? at[12*k +: 6] : (at[12*k+6 +: 6] | (6'd1 << lvl));
          any[k] = any[2*k] | any[2*k+1];
        end
      end
      lowest_row = any[0] ? {1'b1, at[5:0]} : 7'd0;
    end
  endfunction

  // catch-up clears a row's mark when it reads the row, so the lowest mark left is the next row
  // The next marked row is kept in a register, taken from the marks' next
  // value, so the catch-up read ahead does not wait on a 64-row search.
  reg  [63:0] deferred_next;
  reg  [6:0]  next_deferred;
  wire [15:0] defer_keep = row_occ & ~candidates & ~row_dependent;
  wire [15:0] catch_keep = candidates | row_dependent;
  wire [12:0] cache_entry = cache_word[16*first_label[2:0] +: 13];

  // memory requests
  // the next row is read in the cycle that hands out the current row's last cells
  wire       ahead_read;
  wire       catch_next_valid = next_deferred[6] | resume_valid;
  wire [5:0] catch_next = next_deferred[6] ? next_deferred[5:0] : resume_row;
  wire [5:0] normal_next;
  wire       normal_last;
  wire       last_row;
  wire       in_order_end;
  reg        skip_recent;
  wire [5:0] row_ahead = catch_up ? catch_next : ((mode == MODE_NORMAL) ? normal_next : row + 6'd1);
  wire [5:0] read_row = ahead_read ? row_ahead : row;
  wire low_occupied = occ_halves[{row, 1'b0}];
  wire high_occupied = occ_halves[{row, 1'b1}];
  wire ahead_low = occ_halves[{row_ahead, 1'b0}];
  wire ahead_high = occ_halves[{row_ahead, 1'b1}];
  wire read_low = ahead_read ? ahead_low : low_occupied;
  wire read_high = ahead_read ? ahead_high : high_occupied;
  wire scan_read = ((state == STATE_SCAN) & (low_occupied | high_occupied)) | ahead_read;
  wire scan_high = ~read_low;
  wire head_high_read = (state == STATE_HEAD_HIGH);

  // root words due after the answers
  // The first goes out with the row's last answers and the second beside the
  // lookups and hand-offs. The row ends only once both are written, so a
  // later row never reads a stale word.
  reg  root_low_owed;
  reg  root_high_owed;
  wire root_owed = root_low_owed | root_high_owed;
  wire root_slot = (state == STATE_LOOKUP) | (state == STATE_FETCH) | (state == STATE_EMIT);
  wire query_end;
  wire root_now_low = query_end & root_low_due;
  wire root_now_high = query_end & ~root_low_due & root_high_due;
  wire root_low_write = root_now_low | (root_slot & root_low_owed);
  wire root_high_write = root_now_high | (root_slot & ~root_low_owed & root_high_owed);
  wire root_read = (state == STATE_LOOKUP) & first[4] & ~lookup_pass & ~same_row & first_written & ~cache_hit & ~root_owed;

  wire        query_read;
  wire [5:0]  query_row;
  wire        answer;

  assign occ_row = scan_read ? read_row : query_row;
  wire        early_wait;
  wire [5:0]  early_row;
  wire [5:0]  side_row = early_wait ? early_row : query_row;

  assign lab_req = scan_read | early_wait | query_read;
  assign lab_row = scan_read ? read_row : side_row;

  assign cb_req = scan_read | head_high_read | root_low_write | root_high_write | root_read;
  assign cb_we = root_low_write | root_high_write;

  reg [7:0] cb_address;

  always @(*) begin
    if (scan_read)
      cb_address = {1'b0, read_row, scan_high};
    else if (head_high_read)
      cb_address = {1'b0, row, 1'b1};
    else if (root_low_write)
      cb_address = {1'b1, row, 1'b0};
    else if (root_high_write)
      cb_address = {1'b1, row, 1'b1};
    else
      cb_address = {1'b1, first_label[9:3]};
  end

  assign cb_addr = cb_address;


  // query scan ahead of the row pass
  // It reads each occupied row once, while the row pass leaves the label port
  // free, and asks for the roots of the row's flagged first cells in column
  // order, the order in which the row pass takes the answers.
  reg         query_active;
  reg [5:0]   query_row_q;
  reg         query_back;
  reg [15:0]  query_occ;
  reg [15:0]  query_todo;
  reg [2:0]   query_open;
  reg [11:0]  answer_root_queue [0:3];
  reg [2:0]   answer_write;
  reg [2:0]   answer_read;

  wire        query_row_live = occ_halves[{query_row_q, 1'b0}] | occ_halves[{query_row_q, 1'b1}];
  wire        query_idle = query_active & ~query_back & (query_todo == 16'd0);
  wire [4:0]  query_first = lowest(query_todo);
  wire        query_send = query_first[4] & (query_open != 3'd4);
  wire        query_skip = query_idle & ~query_row_live;

  assign query_read = query_idle & query_row_live & ~scan_read & ~early_wait;
  assign query_row = query_row_q;

  wire query_fire = query_read & lab_gnt;
  wire query_step = query_skip | query_fire;

  always @(posedge clk) begin
    if (!rst_n)
      query_active <= 1'b0;
    else if (start)
      query_active <= 1'b1;
    else if (query_step && query_row_q == 6'd63)
      query_active <= 1'b0;
  end

  always @(posedge clk) begin
    if (start)
      query_row_q <= 6'd0;
    else if (query_step && query_row_q != 6'd63)
      query_row_q <= query_row_q + 6'd1;
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      query_back <= 1'b0;
    else
      query_back <= query_fire;
  end

  reg [5:0] query_label_row;

  always @(posedge clk) begin
    if (query_fire) begin
      query_occ <= occ_bits;
      query_label_row <= query_row_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      query_todo <= 16'd0;
    end else if (query_back) begin
      for (c = 0; c < 16; c = c + 1)
        query_todo[c] <= query_occ[c] & lab_rdata[12*c+10] & (lab_rdata[12*c+9 -: 10] == {query_label_row, c[3:0]});
    end else if (query_send) begin
      for (c = 0; c < 16; c = c + 1)
        if (query_first[3:0] == c[3:0])
          query_todo[c] <= 1'b0;
    end
  end


  assign rq_valid = query_send;
  assign rq_label = {query_label_row, stripe_id, query_first[3:0]};

  // answers in the order sent
  wire        answer_ready = answer_write != answer_read;
  wire [2:0]  answers_held = answer_write - answer_read;
  wire [11:0] answer_root = answer_root_queue[answer_read[1:0]];
  wire [11:0] answer_root_next = answer_root_queue[answer_read[1:0] + 2'd1];
  wire        answer_pair;

  always @(posedge clk) begin
    if (rs_valid)
      answer_root_queue[answer_write[1:0]] <= rs_root;
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      answer_write <= 3'd0;
      answer_read <= 3'd0;
      query_open <= 3'd0;
    end else begin
      if (rs_valid)
        answer_write <= answer_write + 3'd1;
      answer_read <= answer_read + {2'd0, answer} + {2'd0, answer_pair};
      query_open <= query_open + {2'd0, query_send} - {2'd0, answer} - {2'd0, answer_pair};
    end
  end

  // read data return
  reg lab_back;
  reg head_low_back;
  reg head_high_back;
  reg root_back;

  wire scan_fire = scan_read & lab_gnt & cb_gnt;

  always @(posedge clk) begin
    if (!rst_n) begin
      lab_back <= 1'b0;
      head_low_back <= 1'b0;
      head_high_back <= 1'b0;
      root_back <= 1'b0;
    end else begin
      lab_back <= scan_read & lab_gnt;
      head_low_back <= scan_read & cb_gnt & ~scan_high;
      head_high_back <= ((scan_read & scan_high) | head_high_read) & cb_gnt;
      root_back <= root_read & cb_gnt;
    end
  end

  // cell hand-off, two a cycle into a queue that any ready walker takes from
  wire [WALKERS-1:0] walker_idle;
  wire [WALKERS-1:0] walker_ready;

  function automatic [4:0] lowest_walker;
    input [WALKERS-1:0] mask;
    integer n;
    begin
      lowest_walker = 5'd0;
      for (n = WALKERS - 1; n >= 0; n = n - 1) begin
        if (mask[n])
          lowest_walker = {1'b1, n[3:0]};
      end
    end
  endfunction

  // cell queues, one for each bank of the cells' heads
  // The row pass hands out up to four cells a cycle and the walkers take up
  // to two, from two different banks, so the queues fill during a row and
  // cover the row pass's own cycles between rows.
  reg  [21:0] cell_queue [0:31];
  reg  [3:0]  queue_in [0:3];
  reg  [3:0]  queue_out [0:3];
  reg  [3:0]  queue_used [0:3];
  reg         queue_empty;
  reg  [3:0]  queue_room;
  integer     bank;

  always @(*) begin
    queue_empty = 1'b1;
    for (bank = 0; bank < 4; bank = bank + 1) begin
      queue_used[bank] = queue_in[bank] - queue_out[bank];
      queue_room[bank] = (queue_used[bank] <= 4'd4);
      if (queue_used[bank] != 4'd0)
        queue_empty = 1'b0;
    end
  end

  wire [4:0]  second = lowest(todo & ~first_bit);
  wire [15:0] second_bit = {15'd0, second[4]} << second[3:0];

  // the row's next four cells
  reg  [63:0] pick;
  reg  [15:0] beyond;
  reg  [87:0] pick_data;
  integer     j;

  always @(*) begin
    beyond = todo;
    for (j = 0; j < 4; j = j + 1) begin
      pick[16*j +: 16] = beyond & ~(beyond - 16'd1);
      beyond = beyond & ~pick[16*j +: 16];
    end
  end

  always @(*) begin
    pick_data = 88'd0;
    for (j = 0; j < 4; j = j + 1)
      for (c = 0; c < 16; c = c + 1)
        if (pick[16*j + c])
          pick_data[22*j +: 22] = pick_data[22*j +: 22] | {cell_head[10*c +: 10], cell_id[12*c +: 12]};
  end

  // Four cells are taken together, and only while the queue of every bank
  // that holds a head of the row has room for all four, which keeps the
  // queue pointers and the picks' banks off the row's decision path.
  wire        bank_skip;
  reg  [3:0]  row_banks;
  reg  [1:0]  pick_bank [0:3];
  reg  [1:0]  pick_rank [0:3];
  integer     earlier;

  always @(*) begin
    row_banks = 4'd0;
    for (earlier = 0; earlier < 16; earlier = earlier + 1)
      if (row_occ[earlier])
        row_banks = row_banks | (4'd1 << cell_head[10*earlier +: 2]);
  end

  wire        take_row = (state == STATE_EMIT) & ~bank_skip & ((row_banks & ~queue_room) == 4'd0);
  wire [3:0]  take = {|pick[48 +: 16], |pick[32 +: 16], |pick[16 +: 16], |pick[0 +: 16]} & {4{take_row}};
  wire [15:0] taken = take_row ? (todo & ~beyond) : 16'd0;
  wire [15:0] left = bank_skip ? 16'd0 : (take_row ? beyond : todo);

  always @(*) begin
    for (j = 0; j < 4; j = j + 1) begin
      pick_bank[j] = pick_data[22*j+12 +: 2];
      pick_rank[j] = 2'd0;
      for (earlier = 0; earlier < j; earlier = earlier + 1)
        if (pick_bank[earlier] == pick_bank[j])
          pick_rank[j] = pick_rank[j] + 2'd1;
    end
  end

  // root words
  // The first word goes out with the row's last answers, which are taken
  // from the answer queue here because the IDs hold them only a cycle later.
  reg  [191:0] answered_id;

  always @(*) begin
    answered_id = cell_id;
    for (c = 0; c < 16; c = c + 1) begin
      if (answer && first_cell == c[3:0])
        answered_id[12*c +: 12] = answer_root;
      if (answer_pair && second[3:0] == c[3:0])
        answered_id[12*c +: 12] = answer_root_next;
    end
  end

  wire [127:0] root_low_word;
  wire [127:0] root_high_word;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_root_entry
      assign root_low_word[16*k+15:16*k] = {3'd0, candidates[k], answered_id[12*k+11:12*k]};
      assign root_high_word[16*k+15:16*k] = {3'd0, candidates[k+8], answered_id[12*(k+8)+11:12*(k+8)]};
    end
  endgenerate

  assign cb_wdata = root_high_write ? root_high_word : root_low_word;

  // list entries
  // An entry takes its ID from the early label read or, where that finds a
  // seam flag, when the row pass hands its cell out. It then goes to the
  // lowest idle walker ahead of the cell queue.
  reg  [ENTRIES-1:0] entry_ready;
  reg  [ENTRIES-1:0] entry_given;
  reg  [11:0]        entry_id [0:ENTRIES-1];
  reg  [ENTRIES-1:0] entry_take;
  reg  [2:0]         entry_next;
  reg                entry_waiting;
  integer            m;

  always @(*) begin
    for (m = 0; m < ENTRIES; m = m + 1) begin
      entry_take[m] = (m < entry_count) & (entry_cell[10*m+4 +: 6] == row) & taken[entry_cell[10*m +: 4]];
    end
  end

  always @(*) begin
    entry_next = 3'd0;
    entry_waiting = 1'b0;
    for (m = ENTRIES - 1; m >= 0; m = m - 1) begin
      if (entry_ready[m] & ~entry_given[m]) begin
        entry_next = m[2:0];
        entry_waiting = 1'b1;
      end
    end
  end

  wire [4:0]         walker_e = lowest_walker(walker_idle);
  wire [WALKERS-1:0] walker_e_bit = {{(WALKERS-1){1'b0}}, walker_e[4]} << walker_e[3:0];
  wire               give_e = walker_e[4] & entry_waiting;
  wire [WALKERS-1:0] give_entry = give_e ? walker_e_bit : {WALKERS{1'b0}};
  reg  [21:0]        entry_start;

  // one-hot selects, so that the unused eighth index reads 0, not x
  always @(*) begin
    entry_start = 22'd0;
    for (m = 0; m < ENTRIES; m = m + 1)
      if (entry_next == m[2:0])
        entry_start = entry_start | {entry_slot[10*m +: 10], entry_id[m]};
  end

  // early entry labels
  // Each entry's cell label is read as soon as ID fill starts, and where its
  // component's first cell carries no seam flag the label is the ID, so the
  // entry need not wait for the row pass to reach the cell.
  reg        early_active;
  reg [2:0]  early_index;
  reg        early_leader;
  reg        early_back;
  reg [9:0]  early_label;

  reg  [9:0]  early_cell;

  always @(*) begin
    early_cell = 10'd0;
    for (m = 0; m < ENTRIES; m = m + 1)
      if (early_index == m[2:0])
        early_cell = early_cell | entry_cell[10*m +: 10];
  end

  wire [9:0]  early_target = early_leader ? early_label : early_cell;
  wire [10:0] early_field = lab_rdata[12*early_target[3:0] +: 11];
  wire        early_first = (early_field[9:0] == early_cell);
  wire        early_found = early_back & ~early_field[10] & (early_leader | early_first);
  wire        early_follow = early_back & ~early_leader & ~early_first;
  wire        early_next = early_back & ~early_follow;
  wire        early_fire = early_wait & ~scan_read & lab_gnt;

  assign early_wait = early_active & ~early_back;
  assign early_row = early_target[9:4];

  always @(posedge clk) begin
    if (!rst_n)
      early_active <= 1'b0;
    else if (start)
      early_active <= (entry_count != 3'd0);
    else if (early_next && early_index == entry_count - 3'd1)
      early_active <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      early_back <= 1'b0;
    else
      early_back <= early_fire;
  end

  always @(posedge clk) begin
    if (start) begin
      early_index <= 3'd0;
      early_leader <= 1'b0;
    end else if (early_follow) begin
      early_leader <= 1'b1;
      early_label <= early_field[9:0];
    end else if (early_next) begin
      early_index <= early_index + 3'd1;
      early_leader <= 1'b0;
    end
  end

  wire [ENTRIES-1:0] early_set = early_found ? ({{(ENTRIES-1){1'b0}}, 1'b1} << early_index) : {ENTRIES{1'b0}};
  wire [9:0]         early_id_label = early_leader ? early_label : early_cell;
  wire [11:0]        early_id = {early_id_label[9:4], stripe_id, early_id_label[3:0]};

  always @(posedge clk) begin
    if (!rst_n || start) begin
      entry_ready <= {ENTRIES{1'b0}};
      entry_given <= {ENTRIES{1'b0}};
    end else begin
      entry_ready <= entry_ready | entry_take | early_set;
      if (give_e)
        entry_given[entry_next] <= 1'b1;
    end
  end

  reg [11:0] entry_new_id [0:ENTRIES-1];

  always @(*) begin
    for (m = 0; m < ENTRIES; m = m + 1) begin
      entry_new_id[m] = 12'd0;
      for (j = 0; j < 4; j = j + 1)
        if (pick[16*j + entry_cell[10*m +: 4]])
          entry_new_id[m] = entry_new_id[m] | pick_data[22*j +: 12];
    end
  end

  always @(posedge clk) begin
    for (m = 0; m < ENTRIES; m = m + 1) begin
      if (entry_take[m])
        entry_id[m] <= entry_new_id[m];
      else if (early_set[m])
        entry_id[m] <= early_id;
    end
  end

  wire [4:0]         walker_a = lowest_walker(walker_ready & ~give_entry);
  wire [WALKERS-1:0] walker_a_bit = {{(WALKERS-1){1'b0}}, walker_a[4]} << walker_a[3:0];
  wire [4:0]         walker_b = lowest_walker(walker_ready & ~give_entry & ~walker_a_bit);
  wire [WALKERS-1:0] walker_b_bit = {{(WALKERS-1){1'b0}}, walker_b[4]} << walker_b[3:0];

  // hand-out by bank
  // Each walker goes to the queue of the bank with the fewest walkers
  // reading in it, and no bank takes a new cell while five walkers read
  // there. One walker whose list stays in a bank already keeps the bank busy
  // with its reads and write-backs, so the others are kept for other banks.
  localparam WALKER_CAP = 5;

  reg  [3:0] bank_walkers [0:3];
  reg  [3:0] walkers_now [0:3];
  reg  [3:0] bank_open;
  reg  [1:0] bank_a;
  reg  [1:0] bank_b;
  reg        found_a;
  reg        found_b;
  integer    walker;

  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      walkers_now[bank] = 4'd0;
      for (walker = 0; walker < WALKERS; walker = walker + 1)
        if (rd_req[walker] && rd_slot[10*walker +: 2] == bank[1:0])
          walkers_now[bank] = walkers_now[bank] + 4'd1;
    end
  end

  always @(posedge clk) begin
    for (bank = 0; bank < 4; bank = bank + 1)
      bank_walkers[bank] <= (!rst_n || start) ? 4'd0 : walkers_now[bank];
  end

  always @(*) begin
    found_a = 1'b0;
    found_b = 1'b0;
    bank_a = 2'd0;
    bank_b = 2'd0;
    for (bank = 0; bank < 4; bank = bank + 1)
      bank_open[bank] = (queue_used[bank] != 4'd0) & (bank_walkers[bank] < WALKER_CAP);
    for (bank = 0; bank < 4; bank = bank + 1)
      if (bank_open[bank] && (!found_a || bank_walkers[bank] < bank_walkers[bank_a])) begin
        bank_a = bank[1:0];
        found_a = 1'b1;
      end
    for (bank = 0; bank < 4; bank = bank + 1)
      if (bank_open[bank] && bank[1:0] != bank_a && (!found_b || bank_walkers[bank] < bank_walkers[bank_b])) begin
        bank_b = bank[1:0];
        found_b = 1'b1;
      end
  end

  wire               give_a = walker_a[4] & found_a;
  wire               give_b = give_a & walker_b[4] & found_b;
  wire [21:0]        entry_a = cell_queue[{bank_a, queue_out[bank_a][2:0]}];
  wire [21:0]        entry_b = cell_queue[{bank_b, queue_out[bank_b][2:0]}];
  wire [WALKERS-1:0] give = (give_a ? walker_a_bit : {WALKERS{1'b0}}) | (give_b ? walker_b_bit : {WALKERS{1'b0}}) | give_entry;

  reg [3:0] queue_place [0:3];

  always @(*) begin
    for (j = 0; j < 4; j = j + 1)
      queue_place[j] = queue_in[pick_bank[j]] + {2'd0, pick_rank[j]};
  end

  always @(posedge clk) begin
    for (j = 0; j < 4; j = j + 1)
      if (take[j])
        cell_queue[{pick_bank[j], queue_place[j][2:0]}] <= pick_data[22*j +: 22];
  end

  always @(posedge clk) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (!rst_n || start) begin
        queue_in[bank] <= 4'd0;
        queue_out[bank] <= 4'd0;
      end else begin
        queue_in[bank] <= queue_in[bank] + {3'd0, take[0] && pick_bank[0] == bank[1:0]} + {3'd0, take[1] && pick_bank[1] == bank[1:0]}
                          + {3'd0, take[2] && pick_bank[2] == bank[1:0]} + {3'd0, take[3] && pick_bank[3] == bank[1:0]};
        queue_out[bank] <= queue_out[bank] + {3'd0, give_a && bank_a == bank[1:0]} + {3'd0, give_b && bank_b == bank[1:0]};
      end
    end
  end

  wire fill_idle = (walker_idle == {WALKERS{1'b1}}) & queue_empty & ~entry_waiting;

  // a defer row that hands out nothing ends in DECIDE, while the table is still closed
  wire defer_lookup = (other_row != 16'd0) & (candidate_rows != 64'd0);
  wire decide_empty = (state == STATE_DECIDE) & defer & ~answers_open & ~last_row & ~defer_lookup & (defer_keep == 16'd0);
  wire emit = (state == STATE_EMIT);
  wire emit_last = (emit & (left == 16'd0) & ~root_owed) | decide_empty;

  // row ends and the next row
  // A row ends with its last hand-off, or in SCAN when it is empty. Defer mode
  // turns into catch-up at the first row end after the table opens while it
  // is in rows 0 to 31. Further on, it takes its last rows first, because
  // re-reading them costs less than the root words that normal rows need.
  assign last_row = (mode == MODE_NORMAL) ? normal_last : (row == 6'd63);
  wire row_empty = (state == STATE_SCAN) & ~low_occupied & ~high_occupied & ~(skip_recent & in_order_end);
  wire row_end = row_empty | emit_last;
  wire to_catch = row_end & defer & (last_row | ~row[5]) & answers_open & (deferred_rows != 64'd0);
  wire in_sequence = (mode == MODE_NORMAL) | (defer & ~to_catch);
  wire catch_done = row_end & catch_up & ~next_deferred[6];
  wire hold_open = (state == STATE_HOLD) & answers_open;

  assign ahead_read = emit_last & (ahead_low | ahead_high) & (in_sequence ? ~last_row : catch_up & catch_next_valid);

  // rows left behind by bank
  // In normal mode a row whose cells all take their labels as IDs is left
  // behind when every bank that holds one of its heads is loaded while
  // another bank is short of work. Such a row writes no root word and no
  // other row waits for it, so it can be taken at any later row end. Each
  // bank keeps its own marks. Once the rows read so far have shown a head in
  // every bank, a row end goes to the lowest marked row of a short bank
  // before the next row in order. Until then the row pass keeps to the order,
  // because the bank that is found last sets the length of ID fill. Loads
  // count the walkers reading in a bank and the cells in its queue.
  localparam BANK_LOW = 2;

  reg  [4:0]  bank_load [0:3];
  reg  [3:0]  bank_short;
  reg  [63:0] bank_rows [0:3];
  reg  [63:0] bank_rows_kept [0:3];
  reg  [3:0]  marked_banks;
  reg  [3:0]  short_marked;
  reg  [1:0]  detour_bank;
  reg         detour_short;
  reg         detour_any;
  reg  [5:0]  detour_row;
  reg         detour;
  reg  [5:0]  cursor;
  reg         cursor_done;
  reg         skip_check;
  reg         seen_check;
  reg  [3:0]  bank_seen;

  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1)
      bank_load[bank] = {1'b0, bank_walkers[bank]} + {1'b0, queue_used[bank]};
  end

  always @(posedge clk) begin
    for (bank = 0; bank < 4; bank = bank + 1)
      bank_short[bank] <= (bank_load[bank] < BANK_LOW);
  end

  wire label_row = (candidates == 16'd0) & (other_row == 16'd0);
  assign in_order_end = detour ? cursor_done : (row == 6'd63);

  // checked in the row's first hand-out cycle, once its heads are all loaded
  always @(posedge clk) begin
    if (!rst_n || start)
      skip_check <= 1'b0;
    else
      skip_check <= (state == STATE_DECIDE) & (mode == MODE_NORMAL) & label_row & ~in_order_end;
  end

  // banks that hold a head of a row read so far in normal mode
  always @(posedge clk) begin
    if (!rst_n || start)
      seen_check <= 1'b0;
    else
      seen_check <= (state == STATE_DECIDE) & (mode == MODE_NORMAL);
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      bank_seen <= 4'd0;
    else if (seen_check)
      bank_seen <= bank_seen | row_banks;
  end

  assign bank_skip = emit & skip_check & ((row_banks & bank_short) == 4'd0) & (bank_short != 4'd0);

  // The next marked row is taken from the marks after this cycle's clear but
  // before this cycle's new marks, which keeps the row's heads off that
  // search. A new mark is therefore seen a cycle late, and an empty row 63
  // read in the next cycle waits a cycle, so ID fill cannot end before it.
  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      bank_rows_kept[bank] = bank_rows[bank];
      if (state == STATE_DECIDE && mode == MODE_NORMAL)
        bank_rows_kept[bank][row] = 1'b0;
      marked_banks[bank] = (bank_rows_kept[bank] != 64'd0);
    end
    short_marked = marked_banks & bank_short;
    detour_bank = 2'd0;
    for (bank = 3; bank >= 0; bank = bank - 1)
      if (short_marked != 4'd0 ? short_marked[bank] : marked_banks[bank])
        detour_bank = bank[1:0];
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      for (bank = 0; bank < 4; bank = bank + 1)
        bank_rows[bank] <= 64'd0;
      detour_short <= 1'b0;
      detour_any <= 1'b0;
      skip_recent <= 1'b0;
    end else begin
      skip_recent <= bank_skip;
      for (bank = 0; bank < 4; bank = bank + 1) begin
        bank_rows[bank] <= bank_rows_kept[bank];
        if (bank_skip)
          bank_rows[bank][row] <= row_banks[bank];
      end
      detour_short <= (short_marked != 4'd0);
      detour_any <= (marked_banks != 4'd0);
    end
  end

  // each bank's lowest marked row is searched beside the choice of bank
  reg  [6:0] bank_lowest [0:3];

  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1)
      bank_lowest[bank] = lowest_row(bank_rows_kept[bank]);
  end

  wire [6:0] detour_lowest = bank_lowest[detour_bank];

  always @(posedge clk) begin
    detour_row <= detour_lowest[5:0];
  end

  wire go_detour = (detour_short & (bank_seen == 4'hf)) | (in_order_end & detour_any);
  assign normal_last = in_order_end & ~detour_any;

  assign normal_next = go_detour ? detour_row : (detour ? cursor : row + 6'd1);

  always @(posedge clk) begin
    if (!rst_n || start) begin
      detour <= 1'b0;
      cursor_done <= 1'b0;
    end else if (row_end && mode == MODE_NORMAL && !last_row) begin
      detour <= go_detour;
      if (!detour) begin
        cursor <= row + 6'd1;
        cursor_done <= (row == 6'd63);
      end
    end
  end

  // work mask of the current step
  wire resolve = (state == STATE_LOOKUP) & first[4] & ~lookup_pass & (same_row | ~first_written | cache_hit);
  wire passed = (state == STATE_LOOKUP) & lookup_pass;
  // two answers a cycle where two candidates wait and both answers are in
  assign answer = (state == STATE_QUERY) & first[4] & answer_ready;
  assign answer_pair = answer & second[4] & (answers_held > 3'd1);
  wire [15:0] answered = first_bit | (answer_pair ? second_bit : 16'd0);
  wire [15:0] settled_now = (resolve | passed) ? label_group : answered;
  wire        lookup_last = (resolve | passed) & ((todo & ~label_group) == 16'd0);
  assign query_end = (state == STATE_QUERY) & (~first[4] | (answer & ((todo & ~answered) == 16'd0)));
  wire [15:0] query_rest = catch_up ? (row_dependent | other_row) : work;
  wire [15:0] decide_keep = defer ? defer_keep : (catch_up ? catch_keep : row_occ);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (start) begin
      state <= STATE_SCAN;
    end else begin
      case (state)
        STATE_SCAN:
          if (scan_fire)
            state <= (read_low && read_high) ? STATE_HEAD_HIGH : STATE_WAIT;
          else if (row_empty && last_row && !to_catch)
            state <= (defer && deferred_rows != 64'd0) ? STATE_HOLD : STATE_FINISH;
        STATE_HEAD_HIGH:
          if (cb_gnt)
            state <= STATE_DECIDE;
        STATE_WAIT:
          state <= STATE_DECIDE;
        STATE_DECIDE:
          if (decide_empty)
            state <= scan_fire ? ((read_low && read_high) ? STATE_HEAD_HIGH : STATE_WAIT) : STATE_SCAN;
          else if (defer)
            state <= defer_lookup ? STATE_LOOKUP : STATE_EMIT;
          else if (candidates != 16'd0)
            state <= STATE_QUERY;
          else if ((catch_up ? (row_dependent | other_row) : work) != 16'd0)
            state <= STATE_LOOKUP;
          else
            state <= STATE_EMIT;
        STATE_QUERY:
          if (query_end)
            state <= (query_rest != 16'd0) ? STATE_LOOKUP : STATE_EMIT;
        STATE_LOOKUP:
          if (!first[4] || lookup_last)
            state <= STATE_EMIT;
          else if (root_read && cb_gnt)
            state <= STATE_FETCH;
        STATE_FETCH:
          state <= STATE_LOOKUP;
        STATE_EMIT:
          if (to_catch)
            state <= STATE_SCAN;
          else if (catch_up && emit_last && catch_next_valid)
            state <= scan_fire ? ((read_low && read_high) ? STATE_HEAD_HIGH : STATE_WAIT) : STATE_SCAN;
          else if (emit_last && (catch_up || last_row))
            state <= (defer && deferred_rows != 64'd0) ? STATE_HOLD : STATE_FINISH;
          else if (scan_fire)
            state <= (read_low && read_high) ? STATE_HEAD_HIGH : STATE_WAIT;
          else if (emit_last)
            state <= STATE_SCAN;
        STATE_HOLD:
          if (answers_open)
            state <= STATE_SCAN;
        STATE_FINISH:
          if (fill_idle)
            state <= STATE_IDLE;
        default:
          state <= STATE_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      mode <= MODE_DEFER;
    else if (to_catch || hold_open)
      mode <= MODE_CATCH;
    else if (catch_done || (row_end && defer && answers_open && deferred_rows == 64'd0))
      mode <= MODE_NORMAL;
  end

  always @(posedge clk) begin
    if (start)
      row <= 6'd0;
    else if (to_catch || hold_open)
      row <= next_deferred[5:0];
    else if (row_end && catch_up)
      row <= catch_next;
    else if (row_end && !last_row)
      row <= (mode == MODE_NORMAL) ? normal_next : row + 6'd1;
  end

  always @(posedge clk) begin
    if (to_catch) begin
      resume_row <= row_ahead;
      resume_valid <= ~last_row;
    end else if (hold_open) begin
      resume_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      candidate_rows <= 64'd0;
    end else if (state == STATE_DECIDE && defer) begin
      candidate_rows[row] <= (candidates != 16'd0);
    end
  end

  always @(*) begin
    deferred_next = deferred_rows;
    if (state == STATE_DECIDE && defer)
      deferred_next[row] = ((candidates | row_dependent) != 16'd0);
    else if (state == STATE_LOOKUP && defer && lookup_pass && leader_deferred)
      deferred_next[row] = 1'b1;
    else if (state == STATE_DECIDE && catch_up)
      deferred_next[row] = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      deferred_rows <= 64'd0;
      next_deferred <= 7'd0;
    end else begin
      deferred_rows <= deferred_next;
      next_deferred <= lowest_row(deferred_next);
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      done <= 1'b0;
    else if (state == STATE_FINISH && fill_idle)
      done <= 1'b1;
  end

  always @(posedge clk) begin
    if (scan_fire)
      row_occ <= occ_bits;
  end


  always @(posedge clk) begin
    if (state == STATE_DECIDE) begin
      if (defer)
        todo <= (other_row != 16'd0 && candidate_rows != 64'd0) ? other_row : defer_keep;
      else if (candidates != 16'd0)
        todo <= candidates;
      else if ((catch_up ? (row_dependent | other_row) : work) != 16'd0)
        todo <= catch_up ? (row_dependent | other_row) : work;
      else
        todo <= decide_keep;
    end else if (query_end && query_rest == 16'd0) begin
      todo <= keep;
    end else if (query_end) begin
      todo <= query_rest;
    end else if (state == STATE_LOOKUP && !first[4]) begin
      todo <= keep;
    end else if (lookup_last) begin
      todo <= keep_next;
    end else if (answer || resolve || passed) begin
      todo <= todo & ~settled_now;
    end else if (emit) begin
      todo <= left;
    end
  end

  // cells to hand out for the row
  always @(*) begin
    keep_next = keep;
    if (passed && defer && leader_deferred)
      keep_next = keep & ~label_group;
    else if (resolve && catch_up && !same_row)
      keep_next = keep | label_group;
  end

  always @(posedge clk) begin
    if (state == STATE_DECIDE)
      keep <= decide_keep;
    else
      keep <= keep_next;
  end

  // row contents
  // An id starts as the global label and becomes the root where the table has one.
  integer n;

  wire        id_write = answer | (resolve & same_row) | (resolve & first_written & cache_entry[12]);
  wire [11:0] id_value = answer ? answer_root : (same_row ? leader_id : cache_entry[11:0]);

  always @(posedge clk) begin
    if (lab_back) begin
      for (n = 0; n < 16; n = n + 1) begin
        cell_id[12*n +: 12] <= {lab_rdata[12*n+9 -: 6], stripe_id, lab_rdata[12*n+3 -: 4]};
        cell_flag[n] <= lab_rdata[12*n+10];
        cell_self[n] <= (lab_rdata[12*n+9 -: 10] == {row, n[3:0]});
      end
    end else if (id_write) begin
      for (n = 0; n < 16; n = n + 1) begin
        if (answer ? (first_cell == n[3:0]) : label_group[n])
          cell_id[12*n +: 12] <= id_value;
        if (answer_pair && second[3:0] == n[3:0])
          cell_id[12*n +: 12] <= answer_root_next;
      end
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 8; n = n + 1) begin
      if (head_low_back)
        cell_head[10*n +: 10] <= cb_rdata[16*n +: 10];
      if (head_high_back)
        cell_head[10*(n+8) +: 10] <= cb_rdata[16*n +: 10];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      root_low_owed <= 1'b0;
      root_high_owed <= 1'b0;
    end else if (query_end) begin
      root_low_owed <= root_low_due & ~(root_now_low & cb_gnt);
      root_high_owed <= root_high_due & ~(root_now_high & cb_gnt);
    end else if (cb_gnt) begin
      root_low_owed <= root_low_owed & ~root_low_write;
      root_high_owed <= root_high_owed & ~root_high_write;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      root_written <= 128'd0;
    else if ((root_low_write || root_high_write) && cb_gnt)
      root_written[{row, root_high_write}] <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      root_wanted <= 128'd0;
    else if (passed && defer && leader_deferred)
      root_wanted[first_label[9:3]] <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      cache_valid <= 1'b0;
    else if (root_back)
      cache_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (root_back)
      cache_word <= cb_rdata;
  end

  always @(posedge clk) begin
    if (root_read && cb_gnt)
      cache_address <= first_label[9:3];
  end

  // list walkers
  // A walker's point goes back to its bank with the ID while it reads the next one.
  // A walk ends at the list's end or at a marked point, which starts another
  // walk, except where the walk itself starts at that point.
  generate
    for (k = 0; k < WALKERS; k = k + 1) begin : g_walker
      reg        pending;
      reg [9:0]  pending_slot;
      reg [9:0]  flight_slot;
      reg [11:0] walker_id;
      reg        from_entry;

      wire        entry_mark = rd_link[12*k+11];
      wire        list_end = rd_link[12*k+10];
      wire [9:0]  next_slot = rd_link[12*k+9:12*k];
      wire        passed_on = rd_rvalid[k] & entry_mark & ~from_entry;
      wire        follow = rd_rvalid[k] & ~list_end & ~passed_on;
      wire [9:0]  slot = follow ? next_slot : pending_slot;
      wire [21:0] given = give_entry[k] ? entry_start : (walker_b_bit[k] ? entry_b : entry_a);

      // a walker reading the end of its list takes the next cell in the same cycle
      assign walker_idle[k] = ~pending & ~rd_rvalid[k];
      assign walker_ready[k] = ~pending & ~follow;
      assign rd_req[k] = follow | pending;
      assign rd_slot[10*k+9:10*k] = slot;

      // Reads granted in one cycle hit different banks, so their write-backs never meet.
      assign wr_req[k] = rd_rvalid[k] & ~passed_on;
      assign wr_slot[10*k+9:10*k] = flight_slot;
      assign wr_id[12*k+11:12*k] = walker_id;

      always @(posedge clk) begin
        if (!rst_n)
          pending <= 1'b0;
        else
          pending <= give[k] | (rd_req[k] & ~rd_gnt[k]);
      end

      always @(posedge clk) begin
        if (give[k])
          pending_slot <= given[21:12];
        else if (rd_req[k] && !rd_gnt[k])
          pending_slot <= slot;
      end

      always @(posedge clk) begin
        if (rd_gnt[k])
          flight_slot <= slot;
      end

      always @(posedge clk) begin
        if (give[k])
          walker_id <= given[11:0];
      end

      always @(posedge clk) begin
        if (give[k])
          from_entry <= give_entry[k];
        else if (rd_rvalid[k])
          from_entry <= 1'b0;
      end
    end
  endgenerate

endmodule
