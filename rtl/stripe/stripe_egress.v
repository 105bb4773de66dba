module stripe_egress (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         start,
  output reg          done,
  input  wire [10:0]  point_count,

  output wire         bank_req,
  output wire [7:0]   bank_addr,
  input  wire         bank_gnt,
  input  wire         bank_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  bank_ids,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire [2:0]   id_credit,
  output wire         id_valid,
  output wire [2:0]   id_count,
  output wire [63:0]  id_data
);

  localparam [5:0] START_CREDITS = 6'd32;

  reg        active;
  reg [8:0]  address;
  reg [5:0]  credits;
  reg [2:0]  flight_count;

  // four slots an address, fewer at the last
  wire [8:0] last_address = point_count[10:2] - {8'd0, (point_count[1:0] == 2'd0)};
  wire       last_read = (address == last_address);
  wire [2:0] read_count = (last_read && (point_count[1:0] != 2'd0)) ? {1'b0, point_count[1:0]} : 3'd4;
  wire       read_fire = bank_req & bank_gnt;

  assign bank_req = active & ({3'd0, credits} >= {6'd0, read_count}) & (point_count != 11'd0);
  assign bank_addr = address[7:0];

  always @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (start)
      active <= (point_count != 11'd0);
    else if (read_fire && last_read)
      active <= 1'b0;
  end

  always @(posedge clk) begin
    if (start)
      address <= 9'd0;
    else if (read_fire)
      address <= address + 9'd1;
  end

  always @(posedge clk) begin
    if (start)
      credits <= START_CREDITS;
    else if (active)
      credits <= credits - (read_fire ? {3'd0, read_count} : 6'd0) + {3'd0, id_credit};
  end

  always @(posedge clk) begin
    if (read_fire)
      flight_count <= read_count;
  end

  always @(posedge clk) begin
    if (!rst_n || start)
      done <= 1'b0;
    else if (!active && !bank_rvalid)
      done <= 1'b1;
  end

  // lanes past the count read as no id, and the entry mark is dropped
  assign id_valid = bank_rvalid;
  assign id_count = flight_count;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lane
      assign id_data[16*k+15:16*k] = (k < flight_count) ? {4'd0, bank_ids[16*k+11:16*k]} : 16'hffff;
    end
  endgenerate

endmodule
