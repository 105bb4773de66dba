module stripe_ingest (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          clear,

  input  wire          pt_valid,
  input  wire [9:0]    pt_cell,
  input  wire [15:0]   pt_x,
  input  wire [15:0]   pt_y,
  input  wire [15:0]   pt_z,

  input  wire [1023:0] occ_map,

  output wire          lab_req,
  output wire [5:0]    lab_row,
  input  wire [191:0]  lab_rdata,

  output wire          labw_req,
  output wire [5:0]    labw_row,
  output wire [191:0]  labw_data,
  output wire [191:0]  labw_mask,

  output wire          bank_req,
  output wire [9:0]    bank_slot,
  output wire [63:0]   bank_wdata,

  output wire          occ_set,
  output wire [9:0]    occ_set_cell,
  output wire [1:0]    occ_set_count,
  output wire [15:0]   occ_set_row,

  output wire [10:0]   point_count,
  output reg  [2:0]    entry_count,
  output wire [69:0]   entry_cell,
  output wire [69:0]   entry_slot,
  output wire          busy
);

  localparam [15:0] LIST_END = 16'h8000;
  localparam [15:0] ENTRY_MARK = 16'h4000;
  localparam TRACKERS = 4;
  localparam ENTRIES = 7;

  // slot allocation
  reg [10:0] slot_count;

  always @(posedge clk) begin
    if (!rst_n || clear)
      slot_count <= 11'd0;
    else if (pt_valid)
      slot_count <= slot_count + 11'd1;
  end

  assign point_count = slot_count;

  // stage a head read
  assign lab_req = pt_valid;
  assign lab_row = pt_cell[9:4];

  // stage b registers
  reg        read_valid;
  reg [9:0]  read_cell;
  reg [9:0]  read_slot;
  reg [47:0] read_point;
  reg [15:0] read_row;
  reg        read_forward_write;
  reg        read_forward_done;
  reg        read_row_write;
  reg        read_row_done;

  // stage c registers
  reg        write_valid;
  reg [9:0]  write_cell;
  reg [9:0]  write_slot;
  reg [11:0] write_field;
  reg [63:0] write_word;
  reg [15:0] write_row;

  // stage d registers
  reg [11:0] done_field;
  reg [3:0]  done_column;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= pt_valid;
      write_valid <= read_valid;
    end
  end

  // The two points ahead have not reached the rows or the occupancy yet, so cells and rows are compared now.
  always @(posedge clk) begin
    if (pt_valid) begin
      read_cell <= pt_cell;
      read_slot <= slot_count[9:0];
      read_point <= {pt_z, pt_y, pt_x};
      read_row <= occ_map[16*pt_cell[9:4] +: 16];
      read_forward_write <= read_valid & (read_cell == pt_cell);
      read_forward_done <= write_valid & (write_cell == pt_cell);
      read_row_write <= read_valid & (read_cell[9:4] == pt_cell[9:4]);
      read_row_done <= write_valid & (write_cell[9:4] == pt_cell[9:4]);
    end
  end

  // The whole occupancy row is written back, so each row of flops has one enable.
  wire [15:0] row_ahead = (read_row_write ? (16'd1 << write_cell[3:0]) : 16'd0) |
                          (read_row_done ? (16'd1 << done_column) : 16'd0);
  wire [15:0] row_next = read_row | row_ahead | (16'd1 << read_cell[3:0]);
  wire        read_occupied = read_row[read_cell[3:0]];

  // stage b old head and count
  wire [11:0] row_field = lab_rdata[12*read_cell[3:0] +: 12];
  reg  [11:0] old_field;
  reg         old_valid;

  always @(*) begin
    if (read_forward_write) begin
      old_field = write_field;
      old_valid = 1'b1;
    end else if (read_forward_done) begin
      old_field = done_field;
      old_valid = 1'b1;
    end else begin
      old_field = row_field;
      old_valid = read_occupied;
    end
  end

  wire [1:0] old_count = old_valid ? old_field[11:10] : 2'd0;
  wire [1:0] new_count = (old_count == 2'd3) ? 2'd3 : old_count + 2'd1;
  wire [15:0] next_field = old_valid ? {6'd0, old_field[9:0]} : LIST_END;

  // long list entries
  // Points beyond a cell's third are counted in a few trackers, and a cell
  // that misses takes over the least counted tracker at its count plus one.
  // A point whose tracker count reaches a multiple of 128 is marked in its
  // word and its slot kept, so that ID fill can also walk the list from there.
  reg [9:0] tracker_cell [0:TRACKERS-1];
  reg [9:0] tracker_count [0:TRACKERS-1];
  reg [TRACKERS-1:0] tracker_hit;
  integer t;

  always @(*) begin
    for (t = 0; t < TRACKERS; t = t + 1)
      tracker_hit[t] = (tracker_count[t] != 10'd0) & (tracker_cell[t] == read_cell);
  end

  wire       low_pair = tracker_count[1] < tracker_count[0];
  wire       high_pair = tracker_count[3] < tracker_count[2];
  wire [9:0] low_count = low_pair ? tracker_count[1] : tracker_count[0];
  wire [9:0] high_count = high_pair ? tracker_count[3] : tracker_count[2];
  wire       high_least = high_count < low_count;
  wire [1:0] victim = high_least ? {1'b1, high_pair} : {1'b0, low_pair};

  reg  [1:0] hit_index;

  always @(*) begin
    hit_index = 2'd0;
    for (t = 0; t < TRACKERS; t = t + 1)
      if (tracker_hit[t])
        hit_index = t[1:0];
  end

  wire       counted = read_valid & (old_count == 2'd3);
  wire [1:0] tracker = (tracker_hit != 4'd0) ? hit_index : victim;
  wire [9:0] tracker_next = tracker_count[tracker] + 10'd1;
  wire       entry = counted & (tracker_next[6:0] == 7'd0);

  always @(posedge clk) begin
    for (t = 0; t < TRACKERS; t = t + 1) begin
      if (!rst_n || clear)
        tracker_count[t] <= 10'd0;
      else if (counted && tracker == t[1:0])
        tracker_count[t] <= tracker_next;
    end
  end

  always @(posedge clk) begin
    for (t = 0; t < TRACKERS; t = t + 1)
      if (counted && tracker == t[1:0])
        tracker_cell[t] <= read_cell;
  end

  // Tracker counts add up to the counted points, at most 1,021, so no more
  // than seven entries are made.
  reg [9:0] entry_cells [0:ENTRIES-1];
  reg [9:0] entry_slots [0:ENTRIES-1];

  always @(posedge clk) begin
    if (!rst_n || clear)
      entry_count <= 3'd0;
    else if (entry)
      entry_count <= entry_count + 3'd1;
  end

  always @(posedge clk) begin
    if (entry) begin
      entry_cells[entry_count] <= read_cell;
      entry_slots[entry_count] <= read_slot;
    end
  end

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      assign entry_cell[10*e+9:10*e] = entry_cells[e];
      assign entry_slot[10*e+9:10*e] = entry_slots[e];
    end
  endgenerate

  always @(posedge clk) begin
    if (read_valid) begin
      write_cell <= read_cell;
      write_slot <= read_slot;
      write_field <= {new_count, read_slot};
      write_word <= {next_field | (entry ? ENTRY_MARK : 16'd0), read_point};
      write_row <= row_next;
    end
  end

  always @(posedge clk) begin
    if (write_valid) begin
      done_field <= write_field;
      done_column <= write_cell[3:0];
    end
  end

  // stage c write-back
  assign labw_req = write_valid;
  assign labw_row = write_cell[9:4];
  assign labw_data = {16{write_field}};
  assign labw_mask = {180'd0, 12'hfff} << (12 * write_cell[3:0]);

  assign bank_req = write_valid;
  assign bank_slot = write_slot;
  assign bank_wdata = write_word;

  assign occ_set = write_valid;
  assign occ_set_cell = write_cell;
  assign occ_set_count = write_field[11:10];
  assign occ_set_row = write_row;

  assign busy = pt_valid | read_valid | write_valid;

endmodule
