`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime PERIOD = 1.25ns;
  localparam int      RESET_CYCLES = 16;
  localparam int      TILE_LIMIT = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b1;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b1;

  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         lite_clk;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;
  wire  [15:0] scan_out;

  clu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .lite_clk       (lite_clk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  always #(PERIOD / 2) clk = ~clk;

  // control outputs
  // sampled at every falling core clock edge once the core reset has been
  // held for its minimum length, so lite_clk is seen in both phases; bvalid
  // and rvalid only once s_axil_aresetn, which alone resets them, has acted
  wire [9:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                        s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq, lite_clk};
  string     control_names [10] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                                    "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
                                    "irq", "lite_clk"};
  bit        watching = 1'b0;
  bit        lite_watching = 1'b0;
  int        samples = 0;
  int        unknown [10] = '{default: 0};
  int        cycle = 0;
  string     step = "reset";

  int        result_beats = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      result_beats++;
    end
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (watching) begin
      samples++;
      for (int i = 0; i < 10; i++) begin
        if ((i == 5 || i == 7) && !lite_watching)
          continue;
        if ($isunknown(control[9 - i])) begin
          if (unknown[i] == 0) begin
            $display("xcheck: %s is %b from core cycle %0d (%s)", control_names[i], control[9 - i], cycle, step);
          end
          unknown[i]++;
        end
      end
    end
  end

  // a handshake that never completes ends the run
  initial begin
    #(4 * TILE_LIMIT * PERIOD);
    $error("xcheck: no end after %0d core cycles, stopped in step '%s'", 4 * TILE_LIMIT, step);
    $finish;
  end

  // register access on the forwarded lite clock
  task automatic lite_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge lite_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    do @(posedge lite_clk); while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1));
    @(negedge lite_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1) @(posedge lite_clk);
    @(negedge lite_clk);
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge lite_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge lite_clk); while (s_axil_arready !== 1'b1);
    @(negedge lite_clk);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) @(posedge lite_clk);
    data = s_axil_rdata;
    @(negedge lite_clk);
  endtask

  // one point beat {intensity, z, y, x}
  task automatic send_point(input logic [15:0] x, input logic [15:0] y, input logic last);
    @(negedge clk);
    s_axis_tdata = {16'd100, 16'd0, y, x};
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  initial begin
    logic [31:0] identity;
    int waited;
    int failed;

    // the core reset at its minimum length, and the register reset for its
    // 4 lite cycles after it, because lite_clk stops while rst_n is low
    repeat (RESET_CYCLES) @(posedge clk);
    watching = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge lite_clk);
    @(negedge clk);
    s_axil_aresetn = 1'b1;
    lite_watching = 1'b1;

    // the result stream's sink stalls at first, so no output can clear
    // itself through a handshake
    step = "idle after reset";
    repeat (64) @(posedge clk);
    @(negedge clk);
    m_axis_tready = 1'b1;
    repeat (16) @(posedge clk);

    step = "register access";
    lite_read(8'h00, identity);
    $display("xcheck: ID reads %h", identity);
    lite_write(8'h04, 32'h1);
    lite_write(8'h18, 32'd400);

    // a small tile across two stripes and a seam
    step = "tile";
    send_point(16'd10, 16'd10, 1'b0);
    send_point(16'd12, 16'd11, 1'b0);
    send_point(16'd250, 16'd40, 1'b0);
    send_point(16'd258, 16'd41, 1'b1);

    // the testbench judges the tile's results; here it only has to run
    waited = 0;
    while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) && waited < TILE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited < TILE_LIMIT) begin
      $display("xcheck: the tile ended %0d cycles after its last beat", waited);
    end else begin
      $display("xcheck: NOTE the tile did not end within %0d cycles (%0d result beats), so only its first phases were seen",
               TILE_LIMIT, result_beats);
    end

    step = "idle after the tile";
    repeat (64) @(posedge clk);
    lite_write(8'h08, 32'h2);
    repeat (16) @(posedge clk);

    failed = 0;
    for (int i = 0; i < 10; i++) begin
      if (unknown[i] > 0) begin
        $display("xcheck: %s unknown in %0d of %0d samples", control_names[i], unknown[i], samples);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("xcheck: %0d control outputs were unknown", failed);
      $finish;
    end
    $display("xcheck: passes, no unknown control output in %0d samples over %0d core cycles", samples, cycle);
    $finish;
  end

endmodule
