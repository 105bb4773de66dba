module rf_64x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        re,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata,
  input  wire        we,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask
);

  // no access while scan shifts random patterns through the address flops
  wire macro_re = re & ~scan_en;
  wire macro_we = we & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
