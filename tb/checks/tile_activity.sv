`timescale 1ns/1ps

module tile_activity (
  input wire clk,
  input wire rst_n,
  input wire in_valid,
  input wire in_ready,
  input wire out_valid,
  input wire out_ready,
  input wire out_last
);

  // the deepest stripe flop holds its reset five cycles after rst_n is first sampled low
  localparam int RESET_ACTED = 8;

  int reset_edges = 0;
  bit reset_seen = 1'b0;
  bit busy = 1'b0;
  bit closing = 1'b0;

  // idle in the cycle that the next edge ends
  wire in_reset = (rst_n === 1'b0) && (reset_edges >= RESET_ACTED - 1);
  wire idle = in_reset || ((rst_n === 1'b1) && reset_seen && !busy && !closing);

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (reset_edges < RESET_ACTED)
        reset_edges <= reset_edges + 1;
      if (in_reset)
        reset_seen <= 1'b1;
      busy <= 1'b0;
      closing <= 1'b0;
    end else begin
      reset_edges <= 0;

      // a tile runs from its first beat to its last result beat, then clears until tready rises
      if (in_valid === 1'b1 && in_ready === 1'b1)
        busy <= 1'b1;
      if (out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1) begin
        busy <= 1'b0;
        closing <= 1'b1;
      end else if (closing && in_ready === 1'b1) begin
        closing <= 1'b0;
      end
    end
  end

endmodule

bind clu_tb tile_activity u_tile_activity (
  .clk(clk),
  .rst_n(sampled_rst_n),
  .in_valid(sampled_tvalid),
  .in_ready(sampled_tready),
  .out_valid(sampled_m_tvalid),
  .out_ready(sampled_m_tready),
  .out_last(sampled_m_tlast)
);
