module clu_regs (
    input  wire        lite_clk,
    input  wire        lite_rst_n,
    input  wire        lite_port_en,
    input  wire        s_axil_aresetn,

    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire        irq,

    output wire [3:0]  cell_shift,
    output wire [15:0] origin_x,
    output wire [15:0] origin_y,
    output wire [31:0] thresh_sq,

    input  wire        core_busy,
    input  wire        core_done_toggle,
    input  wire [15:0] core_dropped,
    input  wire [15:0] core_unbinned,
    input  wire [15:0] core_tile_cycles,
    input  wire [31:0] core_tile_count,
    input  wire [3:0]  core_sweeps
);

    localparam [5:0] ADDR_ID          = 6'h00;
    localparam [5:0] ADDR_CTRL        = 6'h01;
    localparam [5:0] ADDR_STATUS      = 6'h02;
    localparam [5:0] ADDR_CELL_SHIFT  = 6'h03;
    localparam [5:0] ADDR_ORIGIN_X    = 6'h04;
    localparam [5:0] ADDR_ORIGIN_Y    = 6'h05;
    localparam [5:0] ADDR_THRESH_SQ   = 6'h06;
    localparam [5:0] ADDR_DROPPED     = 6'h07;
    localparam [5:0] ADDR_UNBINNED    = 6'h08;
    localparam [5:0] ADDR_TILE_CYCLES = 6'h09;
    localparam [5:0] ADDR_TILE_COUNT  = 6'h0A;
    localparam [5:0] ADDR_SWEEPS      = 6'h0B;
    localparam [31:0] ID_VALUE        = 32'h434C5501;

    reg        write_ready_q;
    reg        bvalid_q;
    reg        read_ready_q;
    reg        rvalid_q;
    reg [31:0] rdata_q;

    reg        irq_enable_q;
    reg        done_q;
    reg [3:0]  cell_shift_q;
    reg [15:0] origin_x_q;
    reg [15:0] origin_y_q;
    reg [31:0] thresh_sq_q;

    // handshake outputs
    // The readies are masked by lite_port_en, so a stale ready left from before
    // a core reset is never seen on the first lite edges and no request is
    // accepted while the logic behind the port is in reset. A response that is
    // owed is not: BVALID, RVALID and RDATA are reset by s_axil_aresetn alone,
    // so a core reset holds them, and lite_clk has no edge until it ends.
    assign s_axil_awready = write_ready_q & lite_port_en;
    assign s_axil_wready  = write_ready_q & lite_port_en;
    assign s_axil_bvalid  = bvalid_q;
    assign s_axil_bresp   = 2'b00;
    assign s_axil_arready = read_ready_q & lite_port_en;
    assign s_axil_rvalid  = rvalid_q;
    assign s_axil_rresp   = 2'b00;
    assign s_axil_rdata   = rdata_q;
    assign irq            = done_q & irq_enable_q & lite_port_en;

    assign cell_shift = cell_shift_q;
    assign origin_x   = origin_x_q;
    assign origin_y   = origin_y_q;
    assign thresh_sq  = thresh_sq_q;

    // write channel
    wire       write_fire = s_axil_awvalid & s_axil_wvalid & s_axil_awready;
    wire [5:0] write_addr = s_axil_awaddr[7:2];

    always @(posedge lite_clk) begin
        if (!lite_rst_n)
            write_ready_q <= 1'b0;
        else
            write_ready_q <= s_axil_awvalid & s_axil_wvalid & ~write_ready_q & ~bvalid_q;
    end

    always @(posedge lite_clk) begin
        if (!s_axil_aresetn)
            bvalid_q <= 1'b0;
        else if (write_fire)
            bvalid_q <= 1'b1;
        else if (s_axil_bready)
            bvalid_q <= 1'b0;
    end

    wire write_ctrl       = write_fire && write_addr == ADDR_CTRL;
    wire write_status     = write_fire && write_addr == ADDR_STATUS;
    wire write_cell_shift = write_fire && write_addr == ADDR_CELL_SHIFT;
    wire write_origin_x   = write_fire && write_addr == ADDR_ORIGIN_X;
    wire write_origin_y   = write_fire && write_addr == ADDR_ORIGIN_Y;
    wire write_thresh_sq  = write_fire && write_addr == ADDR_THRESH_SQ;
    wire done_clear       = write_status & s_axil_wstrb[0] & s_axil_wdata[1];

    // config and control
    always @(posedge lite_clk) begin
        if (!lite_rst_n)
            irq_enable_q <= 1'b0;
        else if (write_ctrl && s_axil_wstrb[0])
            irq_enable_q <= s_axil_wdata[0];
    end

    always @(posedge lite_clk) begin
        if (!lite_rst_n)
            cell_shift_q <= 4'd4;
        else if (write_cell_shift && s_axil_wstrb[0])
            cell_shift_q <= s_axil_wdata[3:0];
    end

    always @(posedge lite_clk) begin
        if (!lite_rst_n)
            origin_x_q <= 16'd0;
        else if (write_origin_x) begin
            if (s_axil_wstrb[0])
                origin_x_q[7:0] <= s_axil_wdata[7:0];
            if (s_axil_wstrb[1])
                origin_x_q[15:8] <= s_axil_wdata[15:8];
        end
    end

    always @(posedge lite_clk) begin
        if (!lite_rst_n)
            origin_y_q <= 16'd0;
        else if (write_origin_y) begin
            if (s_axil_wstrb[0])
                origin_y_q[7:0] <= s_axil_wdata[7:0];
            if (s_axil_wstrb[1])
                origin_y_q[15:8] <= s_axil_wdata[15:8];
        end
    end

    always @(posedge lite_clk) begin
        if (!lite_rst_n)
            thresh_sq_q <= 32'd0;
        else if (write_thresh_sq) begin
            if (s_axil_wstrb[0])
                thresh_sq_q[7:0] <= s_axil_wdata[7:0];
            if (s_axil_wstrb[1])
                thresh_sq_q[15:8] <= s_axil_wdata[15:8];
            if (s_axil_wstrb[2])
                thresh_sq_q[23:16] <= s_axil_wdata[23:16];
            if (s_axil_wstrb[3])
                thresh_sq_q[31:24] <= s_axil_wdata[31:24];
        end
    end

    // done flag
    // The toggle copy has no reset, so it tracks the core toggle through a lite
    // reset and no tile end is reported twice; tile ends are thousands of
    // cycles apart, so the toggle flips at most once between two lite edges.
    // A tile end seen while s_axil_aresetn alone holds the interface in reset
    // is owed to DONE until the release edge, however many tiles end in the
    // reset; the core reset part of the lite reset (lite_port_en low) clears
    // the debt. A tile end that meets a write-one-to-clear on the same edge
    // leaves DONE set.
    reg  done_toggle_seen;
    reg  done_owed;
    wire done_event = core_done_toggle ^ done_toggle_seen;

    always @(posedge lite_clk) begin
        done_toggle_seen <= core_done_toggle;
    end

    always @(posedge lite_clk) begin
        if (!lite_port_en)
            done_owed <= 1'b0;
        else if (!lite_rst_n)
            done_owed <= done_owed | done_event;
        else
            done_owed <= 1'b0;
    end

    always @(posedge lite_clk) begin
        if (!lite_rst_n)
            done_q <= 1'b0;
        else if (done_event || done_owed)
            done_q <= 1'b1;
        else if (done_clear)
            done_q <= 1'b0;
    end

    // read channel
    wire read_fire = s_axil_arvalid & s_axil_arready;

    always @(posedge lite_clk) begin
        if (!lite_rst_n)
            read_ready_q <= 1'b0;
        else
            read_ready_q <= s_axil_arvalid & ~read_ready_q & ~rvalid_q;
    end

    always @(posedge lite_clk) begin
        if (!s_axil_aresetn)
            rvalid_q <= 1'b0;
        else if (read_fire)
            rvalid_q <= 1'b1;
        else if (s_axil_rready)
            rvalid_q <= 1'b0;
    end

    reg [31:0] read_value;

    always @(*) begin
        case (s_axil_araddr[7:2])
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_CTRL:        read_value = {31'd0, irq_enable_q};
            ADDR_STATUS:      read_value = {30'd0, done_q, core_busy};
            ADDR_CELL_SHIFT:  read_value = {28'd0, cell_shift_q};
            ADDR_ORIGIN_X:    read_value = {16'd0, origin_x_q};
            ADDR_ORIGIN_Y:    read_value = {16'd0, origin_y_q};
            ADDR_THRESH_SQ:   read_value = thresh_sq_q;
            ADDR_DROPPED:     read_value = {16'd0, core_dropped};
            ADDR_UNBINNED:    read_value = {16'd0, core_unbinned};
            ADDR_TILE_CYCLES: read_value = {16'd0, core_tile_cycles};
            ADDR_TILE_COUNT:  read_value = core_tile_count;
            ADDR_SWEEPS:      read_value = {28'd0, core_sweeps};
            default:          read_value = 32'd0;
        endcase
    end

    always @(posedge lite_clk) begin
        if (!s_axil_aresetn)
            rdata_q <= 32'd0;
        else if (read_fire)
            rdata_q <= read_value;
    end

endmodule
