module clu_clocks (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       s_axil_aresetn,
    input  wire [3:0] stripe_gate_en,
    input  wire       ingress_gate_en,
    input  wire       eqtab_gate_en,
    input  wire       egress_gate_en,
    output wire [3:0] stripe_clk,
    output wire       ingress_clk,
    output wire       eqtab_clk,
    output wire       egress_clk,
    output wire       rst_core_n,
    output wire       lite_clk,
    output wire       lite_rst_n,
    output wire       lite_port_en
);

    // core reset pipeline
    reg rst_stage1_n;
    reg rst_stage2_n;

    always @(posedge clk) begin
        rst_stage1_n <= rst_n;
        rst_stage2_n <= rst_stage1_n;
    end

    assign rst_core_n = rst_stage2_n;

    // lite clock divider
    // The divider takes rst_n straight from the port, so lite_clk has no rising edge
    // from the first edge that samples rst_n low until rst_n rises again.
    reg div_q;

    always @(posedge clk) begin
        if (!rst_n)
            div_q <= 1'b0;
        else
            div_q <= ~div_q;
    end

    clk_mux u_lite_mux (
        .a   (div_q),
        .b   (clk),
        .sel (test_mode),
        .y   (lite_clk)
    );

    // lite reset release
    // The lite registers see their reset on the first two lite edges after rst_n
    // rises, and the lite readies and irq stay masked until then. The count
    // moves only on rising lite edges (div_q low before the edge), so the mask
    // rises a whole lite period ahead of the next edge that samples the outputs.
    // It falls where rst_n stops the divider, and no lite edge follows until the
    // reset ends. The constraints rely on both for a multicycle path.
    reg [1:0] lite_edges;

    always @(posedge clk) begin
        if (!rst_n)
            lite_edges <= 2'd0;
        else if ((!div_q || test_mode) && !lite_edges[1])
            lite_edges <= lite_edges + 2'd1;
    end

    assign lite_port_en = lite_edges[1];
    assign lite_rst_n   = s_axil_aresetn & lite_edges[1];

    // root clock gates
    // Every gate is held open while either stage of the core reset is low, so
    // each stripe and spine group sees its reset whatever the enables held.
    wire       gate_force = ~rst_stage1_n | ~rst_stage2_n;
    wire [3:0] stripe_en  = stripe_gate_en | {4{gate_force}};
    wire       ingress_en = ingress_gate_en | gate_force;
    wire       eqtab_en   = eqtab_gate_en | gate_force;
    wire       egress_en  = egress_gate_en | gate_force;

    clk_gate u_stripe_gate0 (
        .clk     (clk),
        .en      (stripe_en[0]),
        .test_en (scan_en),
        .gclk    (stripe_clk[0])
    );

    clk_gate u_stripe_gate1 (
        .clk     (clk),
        .en      (stripe_en[1]),
        .test_en (scan_en),
        .gclk    (stripe_clk[1])
    );

    clk_gate u_stripe_gate2 (
        .clk     (clk),
        .en      (stripe_en[2]),
        .test_en (scan_en),
        .gclk    (stripe_clk[2])
    );

    clk_gate u_stripe_gate3 (
        .clk     (clk),
        .en      (stripe_en[3]),
        .test_en (scan_en),
        .gclk    (stripe_clk[3])
    );

    clk_gate u_ingress_gate (
        .clk     (clk),
        .en      (ingress_en),
        .test_en (scan_en),
        .gclk    (ingress_clk)
    );

    clk_gate u_eqtab_gate (
        .clk     (clk),
        .en      (eqtab_en),
        .test_en (scan_en),
        .gclk    (eqtab_clk)
    );

    clk_gate u_egress_gate (
        .clk     (clk),
        .en      (egress_en),
        .test_en (scan_en),
        .gclk    (egress_clk)
    );

endmodule
