module clu_seq (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        tile_start,
    input  wire        ingest_done,
    input  wire [3:0]  stripe_active,
    input  wire [15:0] dropped_count,
    input  wire [15:0] unbinned_count,
    input  wire        init_done,
    input  wire        eqtab_idle,
    input  wire        egress_done,

    input  wire [3:0]  spn_done,
    input  wire [15:0] spn_sweeps,
    output wire [11:0] spn_phase,
    output wire [3:0]  spn_west_active,
    output wire [3:0]  spn_east_active,

    output wire [2:0]  phase,
    output wire        ready_allow,
    output wire [3:0]  stripe_gate_en,
    output wire        ingress_gate_en,
    output wire        eqtab_gate_en,
    output wire        egress_gate_en,

    output wire        core_busy,
    output wire        core_done_toggle,
    output wire [15:0] core_dropped,
    output wire [15:0] core_unbinned,
    output wire [15:0] core_tile_cycles,
    output wire [31:0] core_tile_count,
    output wire [3:0]  core_sweeps
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] INGEST = 3'd1;
    localparam [2:0] PAIRS  = 3'd2;
    localparam [2:0] SWEEP  = 3'd3;
    localparam [2:0] MERGE  = 3'd4;
    localparam [2:0] IDFILL = 3'd5;
    localparam [2:0] EGRESS = 3'd6;
    localparam [2:0] CLEAR  = 3'd7;

    // Stripe done levels are ignored for seven cycles after a phase change: the new
    // code takes two edges to the stripe's pin register and the done takes one edge
    // back, and the stripe is given three cycles to drop its old done.
    localparam [2:0] SETTLE_CYCLES = 3'd7;

    // Every gate stays open for eight cycles after a reset and after CLEAR, so each
    // stripe leaves its reset and registers IDLE before its clock stops.
    localparam [3:0] HOLD_CYCLES = 4'd8;

    reg [2:0]  phase_q;
    reg [2:0]  settle_q;
    reg [3:0]  hold_q;
    reg        recovered_q;
    reg [3:0]  active_q;
    reg        clear_done_q;

    // stripe done and sweep registers beside each stripe
    reg [3:0]  done_port;
    reg [15:0] sweeps_port;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_port   <= 4'd0;
            sweeps_port <= 16'd0;
        end else if (phase_q != IDLE) begin
            done_port   <= spn_done;
            sweeps_port <= spn_sweeps;
        end
    end

    wire settled    = settle_q == 3'd0;
    wire all_done   = settled & (&(done_port | ~active_q));
    wire tile_end   = phase_q == EGRESS && egress_done;

    // phase sequence
    reg [2:0] phase_next;

    always @(*) begin
        phase_next = phase_q;
        case (phase_q)
            IDLE:    if (tile_start) phase_next = INGEST;
            INGEST:  if (ingest_done) phase_next = PAIRS;
            PAIRS:   if (all_done && init_done) phase_next = SWEEP;
            SWEEP:   if (all_done) phase_next = MERGE;
            MERGE:   if (all_done && eqtab_idle) phase_next = IDFILL;
            IDFILL:  if (all_done) phase_next = EGRESS;
            EGRESS:  if (egress_done) phase_next = CLEAR;
            default: if (clear_done_q) phase_next = IDLE;
        endcase
    end

    wire phase_change = phase_next != phase_q;

    always @(posedge clk) begin
        if (!rst_n)
            phase_q <= IDLE;
        else
            phase_q <= phase_next;
    end

    // Leaving IDLE does not reload the settle count, because INGEST never reads
    // it and always ends in a reload.
    wire settle_reload = phase_q != IDLE && phase_change;

    always @(posedge clk) begin
        if (!rst_n)
            settle_q <= SETTLE_CYCLES;
        else if (settle_reload)
            settle_q <= SETTLE_CYCLES;
        else if (!settled)
            settle_q <= settle_q - 3'd1;
    end

    // CLEAR ends one cycle after every active stripe reports done
    always @(posedge clk) begin
        if (!rst_n)
            clear_done_q <= 1'b0;
        else
            clear_done_q <= phase_q == CLEAR && !phase_change && all_done;
    end

    always @(posedge clk) begin
        if (!rst_n)
            active_q <= 4'd0;
        else if (phase_q == INGEST && phase_change)
            active_q <= stripe_active;
        else if (phase_q == CLEAR && phase_change)
            active_q <= 4'd0;
    end

    // reset recovery and gate hold
    always @(posedge clk) begin
        if (!rst_n)
            hold_q <= HOLD_CYCLES;
        else if (phase_q == CLEAR && phase_change)
            hold_q <= HOLD_CYCLES;
        else if (hold_q != 4'd0)
            hold_q <= hold_q - 4'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            recovered_q <= 1'b0;
        else if (hold_q == 4'd1)
            recovered_q <= 1'b1;
    end

    // The point stream's ready rises with the edge that enters IDLE, because a
    // beat reaches tile_start one edge after its handshake.
    wire clear_ending = phase_q == CLEAR && clear_done_q;

    assign ready_allow = recovered_q & (phase_q == IDLE | clear_ending) & ~tile_start;

    // root gate enables, registered one cycle ahead
    wire       hold_next   = (phase_q == CLEAR && phase_change) || hold_q > 4'd1;
    wire [3:0] active_next = (phase_q == INGEST && phase_change) ? stripe_active : active_q;

    reg [3:0] stripe_gate_q;
    reg       ingress_gate_q;
    reg       eqtab_gate_q;
    reg       egress_gate_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            stripe_gate_q  <= 4'hF;
            ingress_gate_q <= 1'b1;
            eqtab_gate_q   <= 1'b1;
            egress_gate_q  <= 1'b1;
        end else if (phase_q == IDLE) begin
            // a tile's first beat opens the gates straight from tile_start
            stripe_gate_q  <= {4{hold_next | tile_start}};
            ingress_gate_q <= hold_next | tile_start;
            eqtab_gate_q   <= hold_next | tile_start;
            egress_gate_q  <= hold_next & ~tile_start;
        end else begin
            case (phase_next)
                IDLE: begin
                    stripe_gate_q  <= {4{hold_next}};
                    ingress_gate_q <= hold_next;
                    eqtab_gate_q   <= hold_next;
                    egress_gate_q  <= hold_next;
                end
                INGEST: begin
                    stripe_gate_q  <= 4'hF;
                    ingress_gate_q <= 1'b1;
                    eqtab_gate_q   <= 1'b1;
                    egress_gate_q  <= 1'b0;
                end
                EGRESS: begin
                    stripe_gate_q  <= active_next;
                    ingress_gate_q <= 1'b0;
                    eqtab_gate_q   <= 1'b1;
                    egress_gate_q  <= 1'b1;
                end
                CLEAR: begin
                    stripe_gate_q  <= 4'hF;
                    ingress_gate_q <= 1'b1;
                    eqtab_gate_q   <= 1'b1;
                    egress_gate_q  <= 1'b1;
                end
                default: begin
                    stripe_gate_q  <= active_next;
                    ingress_gate_q <= 1'b0;
                    eqtab_gate_q   <= 1'b1;
                    egress_gate_q  <= 1'b0;
                end
            endcase
        end
    end

    assign stripe_gate_en  = stripe_gate_q;
    assign ingress_gate_en = ingress_gate_q;
    assign eqtab_gate_en   = eqtab_gate_q;
    assign egress_gate_en  = egress_gate_q;

    // phase and neighbour registers beside each stripe
    reg [11:0] phase_port;
    reg [3:0]  west_port;
    reg [3:0]  east_port;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_port <= 12'd0;
            west_port  <= 4'd0;
            east_port  <= 4'd0;
        end else begin
            phase_port <= {4{phase_q}};
            west_port  <= {active_q[2:0], 1'b0};
            east_port  <= {1'b0, active_q[3:1]};
        end
    end

    assign spn_phase       = phase_port;
    assign spn_west_active = west_port;
    assign spn_east_active = east_port;
    assign phase           = phase_q;

    // sweep count
    reg [3:0] sweeps_q;
    reg [3:0] sweeps_max;
    integer   i;

    always @(*) begin
        sweeps_max = 4'd0;
        for (i = 0; i < 4; i = i + 1)
            if (active_q[i] && sweeps_port[4*i +: 4] > sweeps_max)
                sweeps_max = sweeps_port[4*i +: 4];
    end

    reg [3:0] sweeps_tile;

    always @(posedge clk) begin
        if (!rst_n)
            sweeps_tile <= 4'd0;
        else if (phase_q == SWEEP && phase_change)
            sweeps_tile <= sweeps_max;
    end

    // tile cycle count
    reg [15:0] cycle_count;
    reg        busy_q;

    always @(posedge clk) begin
        if (!rst_n)
            busy_q <= 1'b0;
        else if (tile_start)
            busy_q <= 1'b1;
        else if (tile_end)
            busy_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cycle_count <= 16'd0;
        else if (tile_start)
            cycle_count <= 16'd0;
        else if (busy_q && cycle_count != 16'hFFFF)
            cycle_count <= cycle_count + 16'd1;
    end

    // status at the tile's last result beat
    reg [15:0] dropped_q;
    reg [15:0] unbinned_q;
    reg [15:0] tile_cycles_q;
    reg [31:0] tile_count_q;
    reg        done_toggle_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped_q     <= 16'd0;
            unbinned_q    <= 16'd0;
            tile_cycles_q <= 16'd0;
            sweeps_q      <= 4'd0;
            tile_count_q  <= 32'd0;
        end else if (tile_end) begin
            dropped_q     <= dropped_count;
            unbinned_q    <= unbinned_count;
            tile_cycles_q <= (cycle_count == 16'hFFFF) ? cycle_count : cycle_count + 16'd1;
            sweeps_q      <= sweeps_tile;
            tile_count_q  <= tile_count_q + 32'd1;
        end
    end

    // The done event is a toggle, so it stays until a lite edge has sampled it,
    // and the lite side sees it once whichever lite edge that is.
    always @(posedge clk) begin
        if (!rst_n)
            done_toggle_q <= 1'b0;
        else if (tile_end)
            done_toggle_q <= ~done_toggle_q;
    end

    assign core_busy         = busy_q;
    assign core_done_toggle  = done_toggle_q;
    assign core_dropped      = dropped_q;
    assign core_unbinned     = unbinned_q;
    assign core_tile_cycles  = tile_cycles_q;
    assign core_tile_count   = tile_count_q;
    assign core_sweeps       = sweeps_q;

endmodule
