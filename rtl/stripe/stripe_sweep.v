module stripe_sweep (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         start,
  output wire         done,
  output wire [3:0]   sweeps,

  input  wire [63:0]  link_e,
  input  wire [63:0]  link_se,
  input  wire [63:0]  link_ne,
  input  wire [63:0]  west_link,

  output wire         lab_req,
  output wire [5:0]   lab_row,
  input  wire         lab_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [191:0] lab_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output wire         labw_req,
  output wire [5:0]   labw_row,
  output wire [191:0] labw_data,

  output wire         edge_write,
  output wire         west_edge_valid,
  output wire         east_edge_valid,
  output wire [5:0]   edge_row,
  output wire [9:0]   west_edge_label,
  output wire [9:0]   east_edge_label,

  output wire         cb_req,
  output wire [7:0]   cb_addr,
  input  wire         cb_gnt,
  input  wire [127:0] cb_rdata
);

  localparam [9:0] NO_LABEL = 10'h3ff;

  // issue state
  reg        active;
  reg        finished;
  reg        issue_first;
  reg        issue_mask;
  reg [5:0]  issue_row;
  reg [5:0]  arrive_row;
  reg [3:0]  sweep_count;

  wire       fire;
  wire       kill;

  assign lab_req = active & ~issue_first;
  assign lab_row = issue_row;
  assign cb_req = active & issue_mask;
  assign cb_addr = {2'b10, arrive_row};

  assign fire = active & (issue_first | lab_gnt) & (~issue_mask | cb_gnt);

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      finished <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      finished <= 1'b0;
    end else if (kill) begin
      active <= 1'b0;
      finished <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_first <= 1'b0;
      issue_mask <= 1'b0;
      issue_row <= 6'd0;
    end else if (start) begin
      issue_first <= 1'b1;
      issue_mask <= 1'b0;
      issue_row <= 6'd0;
    end else if (fire) begin
      issue_mask <= 1'b1;
      issue_row <= issue_row + 6'd1;
      if (issue_row == 6'd63)
        issue_first <= 1'b0;
    end
  end

  // arrival stage
  reg        arrive_valid;
  reg        arrive_first;
  reg        arrive_mask;

  always @(posedge clk) begin
    if (!rst_n)
      arrive_valid <= 1'b0;
    else
      arrive_valid <= fire & ~kill;
  end

  always @(posedge clk) begin
    if (fire) begin
      arrive_first <= issue_first;
      arrive_mask <= issue_mask;
      arrive_row <= issue_row;
    end
  end

  // first sweep row: own index and seam flag
  // The rows still hold heads and counts until the first sweep writes them, so that sweep builds
  // its window from each cell's own index instead of reading.
  wire [63:0]  link_any;
  wire         east_flag;
  wire         west_flag;
  wire [175:0] first_row;
  wire [175:0] read_row;
  wire [175:0] next_row;

  assign link_any = link_e | link_se | link_ne;
  assign east_flag = link_any[arrive_row];
  assign west_flag = west_link[arrive_row];

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : g_unpack
      if (c == 0) begin : g_west
        assign first_row[11*c+10] = west_flag;
      end else if (c == 15) begin : g_east
        assign first_row[11*c+10] = east_flag;
      end else begin : g_inner
        assign first_row[11*c+10] = 1'b0;
      end
      assign first_row[11*c+9:11*c] = {arrive_row, c[3:0]};
      assign read_row[11*c+10:11*c] = lab_rdata[12*c+10:12*c];
    end
  endgenerate

  assign next_row = arrive_first ? first_row : read_row;

  // three row window and link masks
  reg [175:0] win_prev;
  reg [175:0] win_cur;
  reg [175:0] win_next;
  reg [127:0] links;

  always @(posedge clk) begin
    if (arrive_valid) begin
      win_prev <= win_cur;
      win_cur <= win_next;
      win_next <= next_row;
    end
  end

  always @(posedge clk) begin
    if (arrive_valid & arrive_mask)
      links <= cb_rdata;
  end

  // minimum stage 1: gate neighbours, two levels of pairs
  reg         min1_valid;
  reg [5:0]   min1_row;
  reg [159:0] min1_a;
  reg [159:0] min1_b;
  reg [159:0] min1_own;
  reg [15:0]  min1_flag;

  wire [159:0] level2_a;
  wire [159:0] level2_b;
  wire [15:0]  flag_any;

  generate
    for (c = 0; c < 16; c = c + 1) begin : g_cell
      // edge cells never carry links out of the stripe
      /* verilator lint_off UNUSEDSIGNAL */
      wire [7:0]  bits;
      /* verilator lint_on UNUSEDSIGNAL */
      wire [10:0] north;
      wire [10:0] south;
      wire [9:0]  gate_n;
      wire [9:0]  gate_s;
      wire        flag_east;
      wire        flag_west;

      assign bits = links[8*c+7:8*c];
      assign north = win_prev[11*c+10:11*c];
      assign south = win_next[11*c+10:11*c];
      assign gate_n = bits[0] ? north[9:0] : NO_LABEL;
      assign gate_s = bits[4] ? south[9:0] : NO_LABEL;

      // neighbours east of the cell, paired with north
      if (c < 15) begin : g_east
        wire [10:0] north_east;
        wire [10:0] east;
        wire [10:0] south_east;
        wire [9:0]  gate_ne;
        wire [9:0]  gate_e;
        wire [9:0]  gate_se;
        wire [9:0]  pair_north;
        wire [9:0]  pair_east;

        assign north_east = win_prev[11*c+21:11*c+11];
        assign east = win_cur[11*c+21:11*c+11];
        assign south_east = win_next[11*c+21:11*c+11];
        assign gate_ne = bits[1] ? north_east[9:0] : NO_LABEL;
        assign gate_e = bits[2] ? east[9:0] : NO_LABEL;
        assign gate_se = bits[3] ? south_east[9:0] : NO_LABEL;
        assign pair_north = (gate_n < gate_ne) ? gate_n : gate_ne;
        assign pair_east = (gate_e < gate_se) ? gate_e : gate_se;
        assign level2_a[10*c+9:10*c] = (pair_north < pair_east) ? pair_north : pair_east;
        assign flag_east = (bits[1] & north_east[10]) | (bits[2] & east[10]) | (bits[3] & south_east[10]);
      end else begin : g_edge_east
        assign level2_a[10*c+9:10*c] = gate_n;
        assign flag_east = 1'b0;
      end

      // neighbours west of the cell, paired with south
      if (c > 0) begin : g_west
        wire [10:0] north_west;
        wire [10:0] west;
        wire [10:0] south_west;
        wire [9:0]  gate_nw;
        wire [9:0]  gate_w;
        wire [9:0]  gate_sw;
        wire [9:0]  pair_south;
        wire [9:0]  pair_west;

        assign north_west = win_prev[11*c-1:11*c-11];
        assign west = win_cur[11*c-1:11*c-11];
        assign south_west = win_next[11*c-1:11*c-11];
        assign gate_nw = bits[7] ? north_west[9:0] : NO_LABEL;
        assign gate_w = bits[6] ? west[9:0] : NO_LABEL;
        assign gate_sw = bits[5] ? south_west[9:0] : NO_LABEL;
        assign pair_south = (gate_s < gate_sw) ? gate_s : gate_sw;
        assign pair_west = (gate_w < gate_nw) ? gate_w : gate_nw;
        assign level2_b[10*c+9:10*c] = (pair_south < pair_west) ? pair_south : pair_west;
        assign flag_west = (bits[5] & south_west[10]) | (bits[6] & west[10]) | (bits[7] & north_west[10]);
      end else begin : g_edge_west
        assign level2_b[10*c+9:10*c] = gate_s;
        assign flag_west = 1'b0;
      end

      assign flag_any[c] = win_cur[11*c+10]
                         | (bits[0] & north[10])
                         | (bits[4] & south[10])
                         | flag_east
                         | flag_west;
    end
  endgenerate

  wire [159:0] own_labels;

  generate
    for (c = 0; c < 16; c = c + 1) begin : g_own
      assign own_labels[10*c+9:10*c] = win_cur[11*c+9:11*c];
    end
  endgenerate

  reg       window_valid;
  reg [5:0] window_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      min1_valid <= 1'b0;
    end else begin
      window_valid <= arrive_valid & arrive_mask & ~kill;
      min1_valid <= window_valid & ~kill;
    end
  end

  always @(posedge clk) begin
    if (arrive_valid & arrive_mask)
      window_row <= arrive_row - 6'd1;
  end

  always @(posedge clk) begin
    if (window_valid) begin
      min1_row <= window_row;
      min1_a <= level2_a;
      min1_b <= level2_b;
      min1_own <= own_labels;
      min1_flag <= flag_any;
    end
  end

  // minimum stage 2: last pair, own label, change detect
  reg         min2_valid;
  reg [5:0]   min2_row;
  reg [175:0] min2_data;
  reg         min2_changed;
  reg         min2_west_changed;
  reg         min2_east_changed;

  wire [175:0] new_row;
  wire [15:0]  cell_changed;

  generate
    for (c = 0; c < 16; c = c + 1) begin : g_final
      wire [9:0] neighbour;
      wire [9:0] own;

      assign neighbour = (min1_a[10*c+9:10*c] < min1_b[10*c+9:10*c]) ? min1_a[10*c+9:10*c] : min1_b[10*c+9:10*c];
      assign own = min1_own[10*c+9:10*c];
      assign cell_changed[c] = neighbour < own;
      assign new_row[11*c+10:11*c] = {min1_flag[c], cell_changed[c] ? neighbour : own};
      assign labw_data[12*c+11:12*c] = {1'b0, min2_data[11*c+10:11*c]};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      min2_valid <= 1'b0;
    else
      min2_valid <= min1_valid & ~kill;
  end

  always @(posedge clk) begin
    if (min1_valid) begin
      min2_row <= min1_row;
      min2_data <= new_row;
      min2_changed <= |cell_changed;
      min2_west_changed <= cell_changed[0];
      min2_east_changed <= cell_changed[15];
    end
  end

  // edge labels to the seam merge, only where they change
  assign edge_write = min2_valid;
  assign west_edge_valid = min2_valid & min2_west_changed;
  assign east_edge_valid = min2_valid & min2_east_changed;
  assign edge_row = min2_row;
  assign west_edge_label = min2_data[9:0];
  assign east_edge_label = min2_data[174:165];

  // write back and end of sweep
  reg  sweep_changed;
  wire last_row;

  assign labw_req = min2_valid;
  assign labw_row = min2_row;

  // Reads of the next sweep are already in flight when the last row shows no change. They are
  // dropped before write-back, so the rows hold exactly the result of the final sweep.
  assign last_row = min2_valid & (min2_row == 6'd63);
  assign kill = last_row & ~sweep_changed & ~min2_changed;

  always @(posedge clk) begin
    if (!rst_n)
      sweep_changed <= 1'b0;
    else if (start)
      sweep_changed <= 1'b0;
    else if (min2_valid)
      sweep_changed <= ~last_row & (sweep_changed | min2_changed);
  end

  always @(posedge clk) begin
    if (!rst_n)
      sweep_count <= 4'd0;
    else if (start)
      sweep_count <= 4'd0;
    else if (last_row & (sweep_count != 4'd15))
      sweep_count <= sweep_count + 4'd1;
  end

  assign done = finished;
  assign sweeps = sweep_count;

endmodule
