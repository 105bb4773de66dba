`timescale 1ns/1ps

// No SRAM may be enabled in an idle cycle. The check sits at the macro pins,
// which every form of the design keeps, because the enables behind them are
// flattened away in the netlists.
module sram_idle_check (
  input wire clk,
  input wire enable
);

  always @(posedge clk) begin
    if (clu_tb.u_tile_activity.idle && enable !== 1'b0)
      clu_tb.fail_rule($sformatf("SRAM %m enabled in an idle cycle"));
  end

endmodule

bind fakeram_256x64 sram_idle_check u_idle_check (.clk(clk), .enable(ce_in));
bind fakeram_256x128 sram_idle_check u_idle_check (.clk(clk), .enable(ce_in));
bind fakeregfile_64x64 sram_idle_check u_read_idle_check (.clk(rclk), .enable(ren_in));
bind fakeregfile_64x64 sram_idle_check u_write_idle_check (.clk(wclk), .enable(wen_in));
