module clu_lite_master (
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        rst_n,
  input  logic        aresetn,
  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  real period_ns = 1.25;
  real drive_delay = 0.3125;

  // requests from the bench, served in order
  logic [7:0]  write_addr [$];
  logic [31:0] write_data [$];
  logic [3:0]  write_strb [$];
  logic [7:0]  read_addr [$];
  longint      write_stamp [$];
  longint      read_stamp [$];
  int          write_issued = 0;
  int          write_completed = 0;
  int          read_issued = 0;
  int          read_completed = 0;
  bit          write_ok [int];
  longint      write_edge [int];
  longint      write_cycle [int];
  bit          read_ok [int];
  logic [31:0] read_value [int];
  longint      read_edge [int];
  longint      read_cycle [int];
  logic [7:0]  read_address [int];
  int          reads_answered [$];

  // timing knobs, in lite cycles and percent
  int address_delay_max = 0;
  int data_delay_max = 0;
  int bready_percent = 100;
  int rready_percent = 100;
  bit hold_responses = 1'b0;

  // channel state
  bit     write_active = 1'b0;
  bit     address_sent = 1'b0;
  bit     data_sent = 1'b0;
  int     address_wait = 0;
  int     data_wait = 0;
  bit     read_active = 1'b0;
  bit     read_sent = 1'b0;
  longint accept_edge = 0;
  longint accept_cycle = 0;
  longint cycle = 0;
  longint lite_edges = 0;
  bit     checking = 1'b0;
  int     errors = 0;

  // slave outputs as the edge sees them
  logic        sampled_lite = 1'b0;
  logic        sampled_rst_n = 1'b0;
  logic        sampled_aresetn = 1'b0;
  logic        sampled_awready = 1'b0;
  logic        sampled_wready = 1'b0;
  logic        sampled_bvalid = 1'b0;
  logic [1:0]  sampled_bresp = 2'd0;
  logic        sampled_arready = 1'b0;
  logic        sampled_rvalid = 1'b0;
  logic [31:0] sampled_rdata = 32'd0;
  logic [1:0]  sampled_rresp = 2'd0;

  // previous lite edge, for the hold rules
  bit          waiting_b = 1'b0;
  logic [1:0]  waiting_bresp = 2'd0;
  bit          waiting_r = 1'b0;
  logic [31:0] waiting_rdata = 32'd0;
  logic [1:0]  waiting_rresp = 2'd0;
  bit          aresetn_low_before = 1'b0;

  // first transfer after a reset: its address must be taken by this cycle
  bit          recovery_armed = 1'b0;
  longint      recovery_deadline = 0;
  logic        previous_rst_n = 1'b0;

  // responses owed across a core reset, counted in lite edges after it
  localparam int OWED_EDGES = 6;
  bit          write_owed = 1'b0;
  bit          read_owed = 1'b0;
  int          edges_after_core_reset = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
  end

  always @(negedge clk) begin
    sampled_lite = lite_clk;
    sampled_rst_n = rst_n;
    sampled_aresetn = aresetn;
    sampled_awready = awready;
    sampled_wready = wready;
    sampled_bvalid = bvalid;
    sampled_bresp = bresp;
    sampled_arready = arready;
    sampled_rvalid = rvalid;
    sampled_rdata = rdata;
    sampled_rresp = rresp;
  end

  int rule_count [string];

  // a rule broken in many cycles is printed three times and counted
  task automatic fail(input string text);
    if (!rule_count.exists(text))
      rule_count[text] = 0;
    rule_count[text]++;
    if (rule_count[text] <= 3) begin
      errors++;
      $display("[%0t] ERROR register port: %s", $time, text);
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output bit ok);
    int ticket;
    ticket = write_issued;
    write_issued++;
    write_addr.push_back(addr);
    write_data.push_back(data);
    write_strb.push_back(strb);
    write_stamp.push_back(cycle);
    while (write_completed <= ticket)
      @(posedge clk);
    ok = write_ok[ticket];
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data, output bit ok);
    int ticket;
    ticket = read_issued;
    read_issued++;
    read_addr.push_back(addr);
    read_stamp.push_back(cycle);
    while (read_completed <= ticket)
      @(posedge clk);
    ok = read_ok[ticket];
    data = read_value[ticket];
  endtask

  // A reset drops the request in flight and those queued before the edge that saw it. A transfer
  // already accepted waits for its response through a core reset, and only s_axil_aresetn drops it.
  // Requests queued behind a kept transfer stay queued, because tickets complete in order.
  task automatic abort_all(input bit keep_owed = 1'b0);
    bit write_kept;
    bit read_kept;
    write_kept = keep_owed && write_active && address_sent && data_sent;
    read_kept = keep_owed && read_active && read_sent;
    if (write_active && !write_kept) begin
      write_ok[write_completed] = 1'b0;
      write_completed++;
    end
    while (!write_kept && write_addr.size() > 0 && write_stamp[0] < cycle - 1) begin
      void'(write_addr.pop_front());
      void'(write_data.pop_front());
      void'(write_strb.pop_front());
      void'(write_stamp.pop_front());
      write_ok[write_completed] = 1'b0;
      write_completed++;
    end
    if (read_active && !read_kept) begin
      read_ok[read_completed] = 1'b0;
      read_value[read_completed] = 32'hDEADBEEF;
      read_completed++;
    end
    while (!read_kept && read_addr.size() > 0 && read_stamp[0] < cycle - 1) begin
      void'(read_addr.pop_front());
      void'(read_stamp.pop_front());
      read_ok[read_completed] = 1'b0;
      read_value[read_completed] = 32'hDEADBEEF;
      read_completed++;
    end
    write_active = write_kept;
    read_active = read_kept;
    write_owed = write_kept;
    read_owed = read_kept;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    waiting_b = waiting_b && write_kept;
    waiting_r = waiting_r && read_kept;
  endtask

  // a response owed across a core reset must follow it
  task automatic owed_response_step();
    if (write_owed && sampled_bvalid === 1'b1)
      write_owed = 1'b0;
    if (read_owed && sampled_rvalid === 1'b1)
      read_owed = 1'b0;
    if (edges_after_core_reset < OWED_EDGES)
      return;
    if (write_owed) begin
      fail($sformatf("write accepted before a core reset has no response %0d lite cycles after it", OWED_EDGES));
      write_ok[write_completed] = 1'b0;
      write_completed++;
      write_active = 1'b0;
      write_owed = 1'b0;
      waiting_b = 1'b0;
    end
    if (read_owed) begin
      fail($sformatf("read accepted before a core reset has no response %0d lite cycles after it", OWED_EDGES));
      read_ok[read_completed] = 1'b0;
      read_value[read_completed] = 32'hDEADBEEF;
      read_completed++;
      read_active = 1'b0;
      read_owed = 1'b0;
      waiting_r = 1'b0;
    end
  endtask

  task automatic arm_recovery(input longint deadline);
    if (write_addr.size() > 0 || read_addr.size() > 0) begin
      if (!recovery_armed || deadline > recovery_deadline)
        recovery_deadline = deadline;
      recovery_armed = 1'b1;
    end
  endtask

  task automatic lite_edge_step();
    bit address_taken;
    bit data_taken;
    lite_edges++;

    // write address and data are taken together, never while a response waits
    address_taken = awvalid && sampled_awready;
    data_taken = wvalid && sampled_wready;
    if (checking && (sampled_awready !== sampled_wready))
      fail($sformatf("awready %b and wready %b differ", sampled_awready, sampled_wready));
    if (checking && sampled_bvalid === 1'b1 && (sampled_awready === 1'b1 || sampled_wready === 1'b1))
      fail("awready or wready high while bvalid is high");
    if (recovery_armed && ((awvalid && sampled_awready) || (arvalid && sampled_arready))) begin
      recovery_armed = 1'b0;
      if (checking && cycle > recovery_deadline)
        fail($sformatf("first register transfer after reset taken %0d cycles after the limit",
                       cycle - recovery_deadline));
    end
    if (address_taken) begin
      awvalid = 1'b0;
      address_sent = 1'b1;
    end
    if (data_taken) begin
      wvalid = 1'b0;
      data_sent = 1'b1;
    end
    if (address_taken || data_taken) begin
      accept_edge = lite_edges;
      accept_cycle = cycle;
    end

    // write response
    if (checking && waiting_b) begin
      if (sampled_bvalid !== 1'b1)
        fail("bvalid dropped before bready");
      else if (sampled_bresp !== waiting_bresp)
        fail("bresp changed while bvalid waited");
    end
    waiting_b = 1'b0;
    if (sampled_bvalid === 1'b1) begin
      if (bready) begin
        if (!(write_active && address_sent && data_sent)) begin
          fail("write response with no write outstanding");
        end else begin
          if (checking && sampled_bresp !== 2'd0)
            fail($sformatf("bresp %0d", sampled_bresp));
          write_ok[write_completed] = 1'b1;
          write_edge[write_completed] = accept_edge;
          write_cycle[write_completed] = accept_cycle;
          write_completed++;
          write_active = 1'b0;
        end
      end else begin
        waiting_b = 1'b1;
        waiting_bresp = sampled_bresp;
      end
    end

    // read address, one read outstanding
    if (checking && sampled_rvalid === 1'b1 && sampled_arready === 1'b1)
      fail("arready high while rvalid is high");
    if (arvalid && sampled_arready) begin
      arvalid = 1'b0;
      read_sent = 1'b1;
      read_edge[read_completed] = lite_edges;
      read_cycle[read_completed] = cycle;
      read_address[read_completed] = araddr;
    end

    // read data
    if (checking && waiting_r) begin
      if (sampled_rvalid !== 1'b1)
        fail("rvalid dropped before rready");
      else if (sampled_rdata !== waiting_rdata || sampled_rresp !== waiting_rresp)
        fail("rdata or rresp changed while rvalid waited");
    end
    waiting_r = 1'b0;
    if (sampled_rvalid === 1'b1) begin
      if (rready) begin
        if (!(read_active && read_sent)) begin
          fail("read data with no read outstanding");
        end else begin
          if (checking && sampled_rresp !== 2'd0)
            fail($sformatf("rresp %0d", sampled_rresp));
          read_ok[read_completed] = 1'b1;
          read_value[read_completed] = sampled_rdata;
          reads_answered.push_back(read_completed);
          read_completed++;
          read_active = 1'b0;
        end
      end else begin
        waiting_r = 1'b1;
        waiting_rdata = sampled_rdata;
        waiting_rresp = sampled_rresp;
      end
    end

    // start the next requests
    if (!write_active && write_addr.size() > 0) begin
      write_active = 1'b1;
      address_sent = 1'b0;
      data_sent = 1'b0;
      awaddr = write_addr.pop_front();
      wdata = write_data.pop_front();
      wstrb = write_strb.pop_front();
      void'(write_stamp.pop_front());
      address_wait = (address_delay_max > 0) ? $urandom % (address_delay_max + 1) : 0;
      data_wait = (data_delay_max > 0) ? $urandom % (data_delay_max + 1) : 0;
    end
    if (write_active && !address_sent && !awvalid) begin
      if (address_wait > 0)
        address_wait--;
      else
        awvalid = 1'b1;
    end
    if (write_active && !data_sent && !wvalid) begin
      if (data_wait > 0)
        data_wait--;
      else
        wvalid = 1'b1;
    end
    if (!read_active && read_addr.size() > 0) begin
      read_active = 1'b1;
      read_sent = 1'b0;
      araddr = read_addr.pop_front();
      void'(read_stamp.pop_front());
      arvalid = 1'b1;
    end

    bready = !hold_responses && ((bready_percent >= 100) || (($urandom % 100) < bready_percent));
    rready = !hold_responses && ((rready_percent >= 100) || (($urandom % 100) < rready_percent));
  endtask

  initial begin
    awaddr = 8'd0;
    awvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'd0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = 8'd0;
    arvalid = 1'b0;
    rready = 1'b0;
    forever begin
      @(posedge clk);
      #(drive_delay);
      cycle++;

      // the readies are low from the first edge that samples rst_n low, which also stops lite_clk;
      // bvalid and rvalid keep a response that is owed
      if (checking && sampled_rst_n === 1'b0 && previous_rst_n === 1'b0 &&
          (sampled_awready !== 1'b0 || sampled_wready !== 1'b0 || sampled_arready !== 1'b0))
        fail("awready, wready or arready high while rst_n is low");

      // the handshake outputs rise at most 6 lite cycles after rst_n and 3 after s_axil_aresetn
      if (sampled_rst_n === 1'b1 && previous_rst_n !== 1'b1)
        arm_recovery(cycle + 14);
      previous_rst_n = sampled_rst_n;

      if (sampled_rst_n !== 1'b1) begin
        abort_all(1'b1);
        edges_after_core_reset = 0;
      end else if (lite_clk === 1'b1 && sampled_lite === 1'b0) begin
        edges_after_core_reset++;
        if (sampled_aresetn !== 1'b1) begin
          if (checking && aresetn_low_before &&
              (sampled_awready !== 1'b0 || sampled_wready !== 1'b0 || sampled_arready !== 1'b0 ||
               sampled_bvalid !== 1'b0 || sampled_rvalid !== 1'b0))
            fail("ready or valid high while s_axil_aresetn is low");
          aresetn_low_before = 1'b1;
          abort_all();
          bready = 1'b0;
          rready = 1'b0;
        end else begin
          if (aresetn_low_before)
            arm_recovery(cycle + 8);
          aresetn_low_before = 1'b0;
          // the lite domain is held in reset for two lite cycles after rst_n rises
          if (checking && edges_after_core_reset <= 2 &&
              (sampled_awready !== 1'b0 || sampled_wready !== 1'b0 || sampled_arready !== 1'b0))
            fail($sformatf("awready, wready or arready high at lite edge %0d after rst_n rose",
                           edges_after_core_reset));
          owed_response_step();
          lite_edge_step();
        end
      end
    end
  end

endmodule
