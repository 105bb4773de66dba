module stripe_occupancy (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          clear,

  input  wire          set_valid,
  input  wire [9:0]    set_cell,
  input  wire [1:0]    set_count,
  input  wire [15:0]   set_bits,

  output wire [1023:0] occ_map,
  output wire [127:0]  half_occ,
  output wire [63:0]   edge_occ,
  output wire [127:0]  edge_cnt
);

  wire wipe = ~rst_n | clear;

  wire [5:0]  set_row = set_cell[9:4];
  wire [3:0]  set_col = set_cell[3:0];

  reg [1023:0] occ;
  reg [127:0]  count;

  // one enable per row
  genvar r;
  generate
    for (r = 0; r < 64; r = r + 1) begin : g_row
      wire row_write = wipe | (set_valid & (set_row == r));

      always @(posedge clk) begin
        if (row_write)
          occ[16*r+15:16*r] <= wipe ? 16'd0 : set_bits;
      end

      assign edge_occ[r] = occ[16*r];
      assign half_occ[2*r] = |occ[16*r+7:16*r];
      assign half_occ[2*r+1] = |occ[16*r+15:16*r+8];
    end
  endgenerate

  // column-0 counts share one enable
  wire count_write = wipe | (set_valid & (set_col == 4'd0));
  reg [127:0] count_next;
  integer n;

  always @(*) begin
    for (n = 0; n < 64; n = n + 1) begin
      if (wipe)
        count_next[2*n +: 2] = 2'd0;
      else if (set_row == n[5:0])
        count_next[2*n +: 2] = set_count;
      else
        count_next[2*n +: 2] = count[2*n +: 2];
    end
  end

  always @(posedge clk) begin
    if (count_write)
      count <= count_next;
  end

  assign occ_map = occ;
  assign edge_cnt = count;

endmodule
