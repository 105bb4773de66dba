module clu_tb #(
  // must equal the stripe's own LANES, which clu_top does not pass down
  parameter int LANES = 1
);

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_CELL_SHIFT = 8'h0C;
  localparam logic [7:0] REG_ORIGIN_X = 8'h10;
  localparam logic [7:0] REG_ORIGIN_Y = 8'h14;
  localparam logic [7:0] REG_THRESH_SQ = 8'h18;
  localparam logic [7:0] REG_DROPPED = 8'h1C;
  localparam logic [7:0] REG_UNBINNED = 8'h20;
  localparam logic [7:0] REG_TILE_CYCLES = 8'h24;
  localparam logic [7:0] REG_TILE_COUNT = 8'h28;
  localparam logic [7:0] REG_SWEEPS = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h434C5501;

  // tile bound: the requirements' 7,500 cycles hold for two lanes, and only the pair test moves with
  // the lane count, 2,048 boundary pairs at one pair a lane a cycle
  localparam int BUDGET_PAIRS = 2048;
  localparam int BUDGET = 7500 - BUDGET_PAIRS / 2 + (BUDGET_PAIRS + LANES - 1) / LANES;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LITE_RESET_CYCLES = 4;

  // edges at which s_axis_tready may still be seen low: rst_n sampled high at edge r, tready risen by
  // edge r + 12 and so seen high at r + 13; after a tile's last result beat at edge e, risen by e + 12
  localparam int RECOVERY_CYCLES = 14;
  localparam int CLEAR_CYCLES = 13;
  localparam int DONE_POLLS = 64;

  // clock and reset
  real    period_ns = 1.25;
  real    bench_delay = 0.125;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   s_axil_aresetn = 1'b0;
  logic   test_mode = 1'b0;
  logic   scan_en = 1'b0;
  logic   [15:0] scan_in = 16'd0;
  wire    [15:0] scan_out;

  wire    [63:0] s_axis_tdata;
  wire           s_axis_tvalid;
  wire           s_axis_tready;
  wire           s_axis_tlast;
  wire    [63:0] m_axis_tdata;
  wire           m_axis_tvalid;
  wire           m_axis_tready;
  wire           m_axis_tlast;
  wire           lite_clk;
  wire    [7:0]  s_axil_awaddr;
  wire           s_axil_awvalid;
  wire           s_axil_awready;
  wire    [31:0] s_axil_wdata;
  wire    [3:0]  s_axil_wstrb;
  wire           s_axil_wvalid;
  wire           s_axil_wready;
  wire    [1:0]  s_axil_bresp;
  wire           s_axil_bvalid;
  wire           s_axil_bready;
  wire    [7:0]  s_axil_araddr;
  wire           s_axil_arvalid;
  wire           s_axil_arready;
  wire    [31:0] s_axil_rdata;
  wire    [1:0]  s_axil_rresp;
  wire           s_axil_rvalid;
  wire           s_axil_rready;
  wire           irq;

`ifdef STRIPE_BENCH
  // the top around stripe 1, which stands alone as the design
  `include "clu_stripe_nets.svh"

  clu_top_shell u_top (.*);
`else
  clu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .lite_clk(lite_clk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq)
  );
`endif

  clu_stream_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .tdata(s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tready(s_axis_tready),
    .tlast(s_axis_tlast)
  );

  clu_stream_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .aresetn(s_axil_aresetn),
    .tdata(m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tlast(m_axis_tlast)
  );

  clu_lite_master u_lite (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .aresetn(s_axil_aresetn),
    .awaddr(s_axil_awaddr),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .bresp(s_axil_bresp),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .araddr(s_axil_araddr),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready)
  );

  clu_reference u_reference ();

  clu_case_file u_cases ();

  // run state
  string  test_name = "";
  int     seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 600000;
  int     errors = 0;
  int     printed = 0;
  bit     checks_on = 1'b0;
  // a wrong expectation put into one of the bench's own checks, to see that check fail
  string  bench_fault = "";

  // register contents as the bench last wrote them
  logic [3:0]  config_shift = 4'd4;
  logic [15:0] config_origin_x = 16'd0;
  logic [15:0] config_origin_y = 16'd0;
  logic [31:0] config_thresh = 32'd0;
  bit          irq_enabled = 1'b0;
  int          ctrl_writes_in_flight = 0;

  // tiles
  int     next_serial = 0;
  int     last_serial = -1;
  int     done_at_reset = 0;
  string  tile_name [int];
  int     tile_points [int];
  int     tile_dropped [int];
  int     tile_unbinned [int];
  int     tile_sweeps [int];
  int     tile_pairs [int];
  int     tile_seam_pairs [int];
  bit     tile_budget [int];
  bit     tile_aborted [int];
  int     tile_estimate [int];
  int     tile_register_cycles [int];

  // expectations from a case file, used instead of the bench reference when set
  bit          case_expect = 1'b0;
  logic [15:0] case_id [$];
  int          case_dropped = 0;
  int          case_unbinned = 0;
  int          case_sweeps = 0;
  int          case_estimate = 0;
  bit          case_budget = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    printed++;
    $display("[%0t] ERROR %s", $time, text);
  endtask

  // a port rule seen broken in every cycle is printed three times and counted
  int rule_count [string];

  task automatic fail_rule(input string text);
    if (!rule_count.exists(text))
      rule_count[text] = 0;
    rule_count[text]++;
    errors++;
    if (rule_count[text] <= 3) begin
      printed++;
      $display("[%0t] ERROR %s", $time, text);
    end
  endtask

  // +activity makes a tile-time miss a note, for runs that only give activity
  // for power; the run without it keeps the miss as a failure
  bit activity_only = 1'b0;

  task automatic budget_miss(input string text);
    if (activity_only)
      note({"activity run, not held to the budget: ", text});
    else
      fail(text);
  endtask

  task automatic note(input string text);
    $display("[%0t] %s", $time, text);
  endtask

  task automatic figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  task automatic finish_run();
    int total;
    foreach (rule_count[text])
      if (rule_count[text] > 3)
        $display("ERROR %s: %0d times in all", text, rule_count[text]);
    foreach (u_lite.rule_count[text])
      if (u_lite.rule_count[text] > 3)
        $display("ERROR register port: %s: %0d times in all", text, u_lite.rule_count[text]);
    total = errors + u_sink.errors + u_lite.errors;
    $display("errors: bench %0d, result stream %0d, register port %0d", errors, u_sink.errors, u_lite.errors);
`ifdef STRIPE_BENCH
    u_port_monitor.report();
    total += u_port_monitor.errors + !u_port_monitor.reset_seen;
`endif
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", total);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (printed + u_sink.errors + u_lite.errors > 40) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  end

  // sampled in the middle of the cycle, as the next rising edge will see them
  logic sampled_rst_n = 1'b0;
  logic sampled_tready = 1'b0;
  logic sampled_tvalid = 1'b0;
  logic sampled_tlast = 1'b0;
  logic sampled_m_tvalid = 1'b0;
  logic sampled_m_tready = 1'b0;
  logic sampled_m_tlast = 1'b0;
  logic sampled_irq = 1'b0;

  always @(negedge clk) begin
    sampled_rst_n = rst_n;
    sampled_tready = s_axis_tready;
    sampled_tvalid = s_axis_tvalid;
    sampled_tlast = s_axis_tlast;
    sampled_m_tvalid = m_axis_tvalid;
    sampled_m_tready = m_axis_tready;
    sampled_m_tlast = m_axis_tlast;
    sampled_irq = irq;
  end

  // The functional constraints give the masked lite outputs (the readies and
  // irq) two core periods from the lite port enable, a multicycle path inside
  // clk. That holds only if none of them changes at a core edge that is
  // followed, one core period later, by a rising lite_clk edge, which would
  // sample it. bvalid and rvalid are held through a core reset and change
  // only at lite edges, so they are held to the same rule. Sampled mid-cycle.
  logic [5:0] lite_masked_before = 'x;
  logic       lite_masked_changed = 1'b0;
  logic       lite_clk_before = 1'bx;

  always @(negedge clk) begin
    logic [5:0] masked;
    masked = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq};
    if (checks_on && test_mode === 1'b0 && lite_masked_changed && lite_clk_before === 1'b0 && lite_clk === 1'b1)
      fail_rule("a masked lite output changed one core period before a rising lite_clk edge (multicycle path of the functional constraints)");
    lite_masked_changed = !$isunknown({masked, lite_masked_before}) && masked !== lite_masked_before;
    lite_masked_before = masked;
    lite_clk_before = lite_clk;
  end

  // s_axis_tready: high while idle or in ingest, low from the beat after tlast to the last result beat
  localparam int READY_OPEN = 0;
  localparam int READY_SHUT = 1;
  localparam int READY_RECOVER = 2;
  localparam int READY_CLEAR = 3;
  int ready_state = READY_RECOVER;
  int ready_wait = 0;
  logic rst_low_before = 1'b0;

  always @(posedge clk) begin
    if (sampled_rst_n !== 1'b1) begin
      // Both ports fall at the first edge that samples rst_n low, whatever state the design was in,
      // so this is judged in the power-up reset too.
      if (sampled_tready !== 1'b0 && rst_low_before) begin
        if (checks_on)
          fail_rule("s_axis_tready high while rst_n is low");
        else
          fail_rule("s_axis_tready high in the power-up reset after its first edge");
      end
      if (sampled_m_tvalid !== 1'b0 && rst_low_before) begin
        if (checks_on)
          fail_rule("m_axis_tvalid high while rst_n is low");
        else
          fail_rule("m_axis_tvalid high in the power-up reset after its first edge");
      end
      if (checks_on && sampled_irq !== 1'b0 && rst_low_before)
        fail_rule("irq high while rst_n is low");
      ready_state = READY_RECOVER;
      ready_wait = 0;
    end else if (checks_on) begin
      // result beats only between the tile's last point and its last result beat
      if (sampled_m_tvalid !== 1'b0 && ready_state != READY_SHUT)
        fail_rule("m_axis_tvalid high outside a tile's egress");
      case (ready_state)
        READY_OPEN:
          if (sampled_tready !== 1'b1)
            fail_rule("s_axis_tready low while idle or in ingest");
        READY_SHUT:
          if (sampled_tready !== 1'b0)
            fail_rule("s_axis_tready high between tlast and the last result beat");
        default: begin
          ready_wait++;
          if (sampled_tready === 1'b1) begin
            if (ready_state == READY_RECOVER && ready_wait > RECOVERY_CYCLES)
              fail_rule($sformatf("s_axis_tready seen low at %0d edges after rst_n was sampled high",
                                  ready_wait - 1));
            if (ready_state == READY_CLEAR && ready_wait > CLEAR_CYCLES)
              fail_rule($sformatf("s_axis_tready seen low at %0d edges after the last result beat",
                                  ready_wait - 1));
            ready_state = READY_OPEN;
          end else if (ready_wait > 100000) begin
            fail_rule("s_axis_tready never rose");
            ready_state = READY_OPEN;
          end
        end
      endcase
      if (sampled_tvalid === 1'b1 && sampled_tready === 1'b1 && sampled_tlast === 1'b1)
        ready_state = READY_SHUT;
      if (sampled_m_tvalid === 1'b1 && sampled_m_tready === 1'b1 && sampled_m_tlast === 1'b1) begin
        if (ready_state != READY_SHUT)
          fail_rule("last result beat while no tile was closed by tlast");
        ready_state = READY_CLEAR;
        ready_wait = 0;
      end
    end
    rst_low_before = (sampled_rst_n !== 1'b1);
  end

  // irq must stay low while IRQ_EN is known to be 0
  always @(posedge clk) begin
    if (checks_on && sampled_rst_n === 1'b1 && !irq_enabled && ctrl_writes_in_flight == 0 &&
        sampled_irq !== 1'b0)
      fail_rule("irq high while CTRL.IRQ_EN is 0");
  end

  // Core values at every register read. STATUS.BUSY rises one cycle after a tile's first beat, and
  // BUSY, DROPPED, UNBINNED, TILE_CYCLES, TILE_COUNT and SWEEPS all change in the cycle after its
  // end. Each read is placed on the sequence of tile starts and ends since the last core reset, where
  // state 2k is idle after k tiles and 2k + 1 is tile k + 1 in flight. A read taken at edge r must
  // show every event at an edge up to r - 2 and none after r - 1; either state is allowed for an
  // event at r - 1, because the interface lets a read at the change return the old or new value.
  longint core_era_cycle = 0;
  int     core_era_serial = 0;

  always @(negedge rst_n) begin
    core_era_cycle = u_sink.cycle;
    core_era_serial = next_serial;
  end

  // edge of event k (1 is the first tile start after the reset), or -1 while it has not happened
  function automatic longint core_event_cycle(input int k);
    int serial;
    serial = core_era_serial + (k - 1) / 2;
    if (serial >= next_serial)
      return -1;
    if (k % 2 == 1)
      return u_source.first_cycle.exists(serial) ? u_source.first_cycle[serial] : -1;
    return u_sink.end_cycle.exists(serial) ? u_sink.end_cycle[serial] : -1;
  endfunction

  // whether a read of the register in the given state may return the value
  function automatic bit core_value_fits(input logic [7:0] addr, input logic [31:0] value, input int state);
    int serial;
    longint measured;
    logic [31:0] expected;
    if (addr == REG_STATUS)
      return value[0] == state[0];
    if (addr == REG_TILE_COUNT)
      return value == 32'(state / 2);
    if (state < 2) begin
      expected = 0;
    end else begin
      serial = core_era_serial + state / 2 - 1;
      case (addr)
        REG_DROPPED: expected = tile_dropped[serial];
        REG_UNBINNED: expected = tile_unbinned[serial];
        REG_SWEEPS: expected = tile_sweeps[serial];
        default: begin
          measured = u_sink.end_cycle[serial] - u_source.first_cycle[serial];
          expected = measured >= 65535 ? 32'hFFFF : 32'(measured);
        end
      endcase
    end
    if (addr == REG_SWEEPS)
      return value[3:0] == expected[3:0];
    return value[15:0] == expected[15:0];
  endfunction

  function automatic string core_register_name(input logic [7:0] addr);
    case (addr)
      REG_STATUS: return "STATUS";
      REG_DROPPED: return "DROPPED";
      REG_UNBINNED: return "UNBINNED";
      REG_TILE_CYCLES: return "TILE_CYCLES";
      REG_TILE_COUNT: return "TILE_COUNT";
      default: return "SWEEPS";
    endcase
  endfunction

  always @(posedge clk) begin
    int          ticket;
    logic [7:0]  addr;
    logic [31:0] value;
    longint      taken;
    longint      at;
    int          seen;
    int          possible;
    string       event_name;
    while (u_lite.reads_answered.size() > 0) begin
      ticket = u_lite.reads_answered.pop_front();
      addr = u_lite.read_address[ticket];
      value = u_lite.read_value[ticket];
      taken = u_lite.read_cycle[ticket];
      if (!checks_on || taken <= core_era_cycle || test_mode !== 1'b0 ||
          !(addr == REG_STATUS || (addr >= REG_DROPPED && addr <= REG_SWEEPS)))
        continue;
      seen = 0;
      possible = 0;
      for (int k = 1; ; k++) begin
        at = core_event_cycle(k);
        if (at < 0 || at > taken - 1)
          break;
        possible = k;
        if (at <= taken - 2)
          seen = k;
      end
      if (core_value_fits(addr, value, seen) || core_value_fits(addr, value, possible))
        continue;
      if (possible == 0) begin
        fail($sformatf("%s read in cycle %0d gives %h with no tile since the core reset",
                       core_register_name(addr), taken, value));
      end else begin
        event_name = "end";
        if (possible % 2 == 1)
          event_name = "first beat";
        fail($sformatf("%s read in cycle %0d gives %h, %0d cycles after tile %0d's %s",
                       core_register_name(addr), taken, value, taken - core_event_cycle(possible),
                       core_era_serial + (possible - 1) / 2, event_name));
      end
    end
  end

`ifdef STRIPE_BENCH
  // Directed traffic at stripe 1's own seam ports. Only the stripe bench has these nets; the top's
  // bench runs the same tiles and checks their IDs.

  // West edge: in a tile in which stripe 0 holds no point, and so sends no list request, the bench
  // takes stripe 0's place as the requester. Its requests and credits are forced onto the nets
  // between the top's shell and the stripe while west_driving is set; the port monitor judges every
  // beat the stripe serves (the point, the end mark at the list end or the count, the resume slot).
  bit          west_driving = 1'b0;
  bit          west_busy = 1'b0;
  logic        west_drv_rq_valid = 1'b0;
  logic [5:0]  west_drv_rq_row = 6'd0;
  logic [10:0] west_drv_rq_start = 11'd0;
  logic [2:0]  west_drv_rq_max = 3'd0;
  logic        west_drv_credit = 1'b0;

  always @(west_driving)
    if (west_driving) begin
      force stripe1_west_rq_valid = west_drv_rq_valid;
      force stripe1_west_rq_row = west_drv_rq_row;
      force stripe1_west_rq_start = west_drv_rq_start;
      force stripe1_west_rq_max = west_drv_rq_max;
      force stripe1_west_rs_credit = west_drv_credit;
    end else begin
      release stripe1_west_rq_valid;
      release stripe1_west_rq_row;
      release stripe1_west_rq_start;
      release stripe1_west_rq_max;
      release stripe1_west_rs_credit;
    end

  // Each row's list is asked for in pieces: from the head with the row's first count, then from the
  // slot that the piece's last beat names, with the next count, until a last beat flags the list
  // end. A count of 0 asks for the rest of the list. The rows run side by side, one request a cycle,
  // at most one open request a row and so never more than eight queued at the stripe. Each beat's
  // credit goes back after a delay of 0 to 3 cycles. Requests start 8 cycles into stripe 1's PAIRS
  // and must all be served before PAIRS ends; each row must get exactly its list's points.
  task automatic west_requests(input int rows [$], input int lengths [$], input int counts [$]);
    int       open [$];
    int       waiting [$];
    int       piece [$];
    int       resume [int];
    int       served [int];
    int       asks [int];
    int       credit_due [$];
    int       beat_row;
    int       requests;
    longint   pairs_cycles;
    bit       done;
    for (int k = 0; k < rows.size(); k++) begin
      waiting.push_back(rows[k]);
      resume[rows[k]] = 11'h400;
      served[rows[k]] = 0;
      asks[rows[k]] = 0;
    end
    requests = 0;
    pairs_cycles = 0;
    while (stripe1_spn_phase !== 3'd2) begin
      @(posedge clk);
      if (++pairs_cycles > 50000) begin
        fail("west-edge directed requests: stripe 1 never reached PAIRS");
        return;
      end
    end
    repeat (8) @(posedge clk);
    #(bench_delay);
    west_driving = 1'b1;
    done = 1'b0;
    while (!done) begin
      // outputs are sampled in the middle of the cycle, as the next rising edge will see them
      @(negedge clk);
      if (stripe1_west_rs_valid === 1'b1) begin
        credit_due.push_back(cycle + $urandom % 4);
        if (open.size() == 0) begin
          fail("west-edge directed requests: a beat with no request open");
        end else begin
          beat_row = open[0];
          served[beat_row]++;
          if (stripe1_west_rs_last === 1'b1) begin
            void'(open.pop_front());
            if (stripe1_west_rs_next[10] !== 1'b1) begin
              resume[beat_row] = int'(stripe1_west_rs_next);
              waiting.push_back(beat_row);
            end
          end
        end
      end
      if (stripe1_spn_phase !== 3'd2) begin
        fail($sformatf("west-edge directed requests: PAIRS ended with %0d requests open and %0d rows waiting",
                       open.size(), waiting.size()));
        break;
      end
      @(posedge clk);
      #(bench_delay);
      west_drv_rq_valid = 1'b0;
      west_drv_credit = 1'b0;
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        west_drv_credit = 1'b1;
      end
      if (waiting.size() != 0) begin
        beat_row = waiting.pop_front();
        west_drv_rq_valid = 1'b1;
        west_drv_rq_row = 6'(beat_row);
        west_drv_rq_start = 11'(resume[beat_row]);
        west_drv_rq_max = 3'(counts[(asks[beat_row] + beat_row) % counts.size()]);
        asks[beat_row]++;
        open.push_back(beat_row);
        requests++;
      end
      done = (open.size() == 0 && waiting.size() == 0 && credit_due.size() == 0);
    end
    @(posedge clk);
    #(bench_delay);
    west_drv_rq_valid = 1'b0;
    west_drv_credit = 1'b0;
    west_driving = 1'b0;
    for (int k = 0; k < rows.size(); k++)
      if (served[rows[k]] != lengths[k])
        fail($sformatf("west-edge directed requests: row %0d served %0d points of its %0d", rows[k],
                       served[rows[k]], lengths[k]));
    note($sformatf("west-edge directed requests: %0d requests on %0d rows served", requests, rows.size()));
  endtask

  // East edge: in a tile whose only seam jobs are short (every cell on both sides of the seam holds
  // one or two points), every seam job opens its own stream as soon as it is in its start buffer,
  // the start buffers are served oldest first and no slot asks for a stream, so the rows of the
  // east requests follow the order in which the scheduler forms the seam jobs.
  bit east_order_on = 1'b0;
  int east_order_expected [$];
  int east_order_seen = 0;
  int east_order_wrong = 0;
  longint east_order_cycle [4];

  always @(negedge clk)
    if (east_order_on && stripe1_east_rq_valid === 1'b1) begin
      if (east_order_expected.size() == 0) begin
        fail_rule("east requests in seam job order: a request after the last expected one");
      end else begin
        if (int'(stripe1_east_rq_row) != east_order_expected[0]) begin
          east_order_wrong++;
          if (east_order_wrong <= 3)
            fail($sformatf("east requests in seam job order: request %0d for row %0d, expected row %0d",
                           east_order_seen, stripe1_east_rq_row, east_order_expected[0]));
          else
            errors++;
        end
        void'(east_order_expected.pop_front());
      end
      if (east_order_seen < 4)
        east_order_cycle[east_order_seen] = cycle;
      east_order_seen++;
    end

  `include "clu_start_buffers.svh"
`endif

  // runs as class methods, which the simulator compiles once instead of inlining at every call
  `include "clu_runs.svh"

  clu_runs runs;

  initial begin
    runs = new();
    void'($value$plusargs("period_ns=%f", period_ns));
    bench_delay = period_ns / 8.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    activity_only = $test$plusargs("activity");
    void'($value$plusargs("bench_fault=%s", bench_fault));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clock period %0.3f ns, %0d lane tile bound %0d cycles", test_name, seed,
                   period_ns, LANES, BUDGET));

    // power-up: both resets at their minimum length from an unknown start
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) runs.step();
        rst_n = 1'b1;
      end
      begin
        repeat (LITE_RESET_CYCLES) @(posedge lite_clk);
        #(bench_delay);
        s_axil_aresetn = 1'b1;
      end
    join
    note("power-up resets released");
    checks_on = 1'b1;
    u_sink.checking = 1'b1;
    u_lite.checking = 1'b1;

    case (test_name)
      "workload": runs.test_workload();
      "cases": runs.test_cases();
      "random": runs.test_random();
      "table": runs.test_table();
      "seams": runs.test_seams();
      "seam_budget": runs.test_seam_budget();
      "budget": runs.test_budget();
      "gates": runs.test_gates();
      "reset_core": runs.test_reset_core();
      "reset_lite": runs.test_reset_lite();
      "reset_both": runs.test_reset_both();
      "streams": runs.test_streams();
      "power_up": runs.test_power_up();
      "registers": runs.test_registers();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    runs.wait_cycles(20);
    for (int serial = 0; serial < next_serial; serial++)
      if (!runs.tile_finished(serial))
        fail($sformatf("tile %0d (%s) never finished", serial, tile_name[serial]));
    finish_run();
  end

endmodule
