module clu_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,

    output wire        lite_clk,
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
    output wire        irq
);

    localparam [2:0] PHASE_IDLE   = 3'd0;
    localparam [2:0] PHASE_PAIRS  = 3'd2;
    localparam [2:0] PHASE_SWEEP  = 3'd3;
    localparam [2:0] PHASE_MERGE  = 3'd4;
    localparam [2:0] PHASE_IDFILL = 3'd5;
    localparam [2:0] PHASE_EGRESS = 3'd6;
    localparam [2:0] PHASE_CLEAR  = 3'd7;

    // scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    // clocks and resets
    wire [3:0] stripe_clk;
    wire       ingress_clk;
    wire       eqtab_clk;
    wire       egress_clk;
    wire       rst_core_n;
    wire       lite_rst_n;
    wire       lite_port_en;
    wire [3:0] stripe_gate_en;
    wire       ingress_gate_en;
    wire       eqtab_gate_en;
    wire       egress_gate_en;

    clu_clocks u_clocks (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .s_axil_aresetn  (s_axil_aresetn),
        .stripe_gate_en  (stripe_gate_en),
        .ingress_gate_en (ingress_gate_en),
        .eqtab_gate_en   (eqtab_gate_en),
        .egress_gate_en  (egress_gate_en),
        .stripe_clk      (stripe_clk),
        .ingress_clk     (ingress_clk),
        .eqtab_clk       (eqtab_clk),
        .egress_clk      (egress_clk),
        .rst_core_n      (rst_core_n),
        .lite_clk        (lite_clk),
        .lite_rst_n      (lite_rst_n),
        .lite_port_en    (lite_port_en)
    );

    // registers
    wire [3:0]  cell_shift;
    wire [15:0] origin_x;
    wire [15:0] origin_y;
    wire [31:0] thresh_sq;
    wire        core_busy;
    wire        core_done_toggle;
    wire [15:0] core_dropped;
    wire [15:0] core_unbinned;
    wire [15:0] core_tile_cycles;
    wire [31:0] core_tile_count;
    wire [3:0]  core_sweeps;

    clu_regs u_regs (
        .lite_clk          (lite_clk),
        .lite_rst_n        (lite_rst_n),
        .lite_port_en      (lite_port_en),
        .s_axil_aresetn    (s_axil_aresetn),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .irq               (irq),
        .cell_shift        (cell_shift),
        .origin_x          (origin_x),
        .origin_y          (origin_y),
        .thresh_sq         (thresh_sq),
        .core_busy         (core_busy),
        .core_done_toggle  (core_done_toggle),
        .core_dropped      (core_dropped),
        .core_unbinned     (core_unbinned),
        .core_tile_cycles  (core_tile_cycles),
        .core_tile_count   (core_tile_count),
        .core_sweeps       (core_sweeps)
    );

    // spine signals, stripe s in slice s
    wire [11:0]  spn_phase;
    wire [3:0]   spn_west_active;
    wire [3:0]   spn_east_active;
    wire [127:0] spn_thresh_sq;
    wire [3:0]   spn_pt_valid;
    wire [39:0]  spn_pt_cell;
    wire [63:0]  spn_pt_x;
    wire [63:0]  spn_pt_y;
    wire [63:0]  spn_pt_z;
    wire [3:0]   spn_done;
    wire [15:0]  spn_sweeps;
    wire [3:0]   spn_pair_valid;
    wire [47:0]  spn_pair_a;
    wire [47:0]  spn_pair_b;
    wire [2:0]   spn_pair_credit;
    wire [3:0]   spn_rq_valid;
    wire [47:0]  spn_rq_label;
    wire [3:0]   spn_rs_valid;
    wire [47:0]  spn_rs_root;
    wire [3:0]   spn_id_valid;
    wire [11:0]  spn_id_count;
    wire [255:0] spn_id_data;
    wire [11:0]  spn_id_credit;

    // sequencer
    wire [2:0]  phase;
    wire        ready_allow;
    wire        tile_start;
    wire        ingest_done;
    wire [3:0]  stripe_active;
    wire [15:0] total_points;
    wire [9:0]  table_words;
    wire [15:0] dropped_count;
    wire [15:0] unbinned_count;
    wire        init_done;
    wire        eqtab_idle;
    wire        egress_done;

    clu_seq u_seq (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .tile_start        (tile_start),
        .ingest_done       (ingest_done),
        .stripe_active     (stripe_active),
        .dropped_count     (dropped_count),
        .unbinned_count    (unbinned_count),
        .init_done         (init_done),
        .eqtab_idle        (eqtab_idle),
        .egress_done       (egress_done),
        .spn_done          (spn_done),
        .spn_sweeps        (spn_sweeps),
        .spn_phase         (spn_phase),
        .spn_west_active   (spn_west_active),
        .spn_east_active   (spn_east_active),
        .phase             (phase),
        .ready_allow       (ready_allow),
        .stripe_gate_en    (stripe_gate_en),
        .ingress_gate_en   (ingress_gate_en),
        .eqtab_gate_en     (eqtab_gate_en),
        .egress_gate_en    (egress_gate_en),
        .core_busy         (core_busy),
        .core_done_toggle  (core_done_toggle),
        .core_dropped      (core_dropped),
        .core_unbinned     (core_unbinned),
        .core_tile_cycles  (core_tile_cycles),
        .core_tile_count   (core_tile_count),
        .core_sweeps       (core_sweeps)
    );

    // point stream in
    wire        tag_valid;
    wire [8:0]  tag_word;
    wire [31:0] tag_data;

    clu_ingress u_ingress (
        .clk            (clk),
        .gclk           (ingress_clk),
        .rst_n          (rst_core_n),
        .port_rst_n     (rst_n),
        .phase_idle     (phase == PHASE_IDLE),
        .phase_clear    (phase == PHASE_CLEAR),
        .ready_allow    (ready_allow),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .cell_shift     (cell_shift),
        .origin_x       (origin_x),
        .origin_y       (origin_y),
        .thresh_sq      (thresh_sq),
        .tile_start     (tile_start),
        .ingest_done    (ingest_done),
        .stripe_active  (stripe_active),
        .total_points   (total_points),
        .table_words    (table_words),
        .dropped_count  (dropped_count),
        .unbinned_count (unbinned_count),
        .tag_valid      (tag_valid),
        .tag_word       (tag_word),
        .tag_data       (tag_data),
        .spn_pt_valid   (spn_pt_valid),
        .spn_pt_cell    (spn_pt_cell),
        .spn_pt_x       (spn_pt_x),
        .spn_pt_y       (spn_pt_y),
        .spn_pt_z       (spn_pt_z),
        .spn_thresh_sq  (spn_thresh_sq)
    );

    // equivalence table
    wire        tag_read;
    wire [8:0]  tag_read_word;
    wire        tag_read_grant;
    wire        tag_rvalid;
    wire [31:0] tag_rdata;

    clu_eqtab u_eqtab (
        .clk             (eqtab_clk),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .phase_pairs     (phase == PHASE_PAIRS),
        .phase_sweep     (phase == PHASE_SWEEP),
        .phase_merge     (phase == PHASE_MERGE),
        .phase_idfill    (phase == PHASE_IDFILL),
        .phase_clear     (phase == PHASE_CLEAR),
        .table_words     (table_words),
        .init_done       (init_done),
        .idle            (eqtab_idle),
        .tag_valid       (tag_valid),
        .tag_word        (tag_word),
        .tag_data        (tag_data),
        .spn_pair_valid  (spn_pair_valid[2:0]),
        .spn_pair_a      (spn_pair_a[35:0]),
        .spn_pair_b      (spn_pair_b[35:0]),
        .spn_pair_credit (spn_pair_credit),
        .spn_rq_valid    (spn_rq_valid),
        .spn_rq_label    (spn_rq_label),
        .spn_rs_valid    (spn_rs_valid),
        .spn_rs_root     (spn_rs_root),
        .tag_read        (tag_read),
        .tag_read_word   (tag_read_word),
        .tag_read_grant  (tag_read_grant),
        .tag_rvalid      (tag_rvalid),
        .tag_rdata       (tag_rdata)
    );

    // result stream out
    clu_egress u_egress (
        .clk            (egress_clk),
        .port_clk       (clk),
        .rst_n          (rst_core_n),
        .port_rst_n     (rst_n),
        .phase_egress   (phase == PHASE_EGRESS),
        .phase_clear    (phase == PHASE_CLEAR),
        .total_points   (total_points),
        .table_words    (table_words),
        .tag_read       (tag_read),
        .tag_read_word  (tag_read_word),
        .tag_read_grant (tag_read_grant),
        .tag_rvalid     (tag_rvalid),
        .tag_rdata      (tag_rdata),
        .spn_id_valid   (spn_id_valid),
        .spn_id_count   (spn_id_count),
        .spn_id_data    (spn_id_data),
        .spn_id_credit  (spn_id_credit),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .egress_done    (egress_done)
    );

    // seams, seam s between stripe s (west side) and stripe s + 1
    wire [4:0]   seam_rq_valid;
    wire [29:0]  seam_rq_row;
    wire [54:0]  seam_rq_start;
    wire [14:0]  seam_rq_max;
    wire [4:0]   seam_rs_valid;
    wire [239:0] seam_rs_data;
    wire [4:0]   seam_rs_last;
    wire [54:0]  seam_rs_next;
    wire [4:0]   seam_rs_credit;
    wire [319:0] seam_edge_occ;
    wire [639:0] seam_edge_cnt;
    wire [319:0] seam_link;
    wire [4:0]   seam_lab_valid;
    wire [29:0]  seam_lab_row;
    wire [49:0]  seam_lab_label;

    // outer seams: seam 0 is west of stripe 0, seam 4 east of stripe 3
    assign seam_rq_valid[0]        = 1'b0;
    assign seam_rq_row[5:0]        = 6'd0;
    assign seam_rq_start[10:0]     = 11'd0;
    assign seam_rq_max[2:0]        = 3'd0;
    assign seam_rs_credit[0]       = 1'b0;
    assign seam_link[63:0]         = 64'd0;
    assign seam_rs_valid[4]        = 1'b0;
    assign seam_rs_data[239:192]   = 48'd0;
    assign seam_rs_last[4]         = 1'b0;
    assign seam_rs_next[54:44]     = 11'd0;
    assign seam_edge_occ[319:256]  = 64'd0;
    assign seam_edge_cnt[639:512]  = 128'd0;
    assign seam_lab_valid[4]       = 1'b0;
    assign seam_lab_row[29:24]     = 6'd0;
    assign seam_lab_label[49:40]   = 10'd0;

    clu_stripe u_stripe0 (
        .clk             (stripe_clk[0]),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (8'd0),
        .scan_out        (),
        .spn_stripe_id   (2'd0),
        .spn_phase       (spn_phase[2:0]),
        .spn_west_active (spn_west_active[0]),
        .spn_east_active (spn_east_active[0]),
        .spn_thresh_sq   (spn_thresh_sq[31:0]),
        .spn_pt_valid    (spn_pt_valid[0]),
        .spn_pt_cell     (spn_pt_cell[9:0]),
        .spn_pt_x        (spn_pt_x[15:0]),
        .spn_pt_y        (spn_pt_y[15:0]),
        .spn_pt_z        (spn_pt_z[15:0]),
        .spn_done        (spn_done[0]),
        .spn_sweeps      (spn_sweeps[3:0]),
        .spn_pair_valid  (spn_pair_valid[0]),
        .spn_pair_a      (spn_pair_a[11:0]),
        .spn_pair_b      (spn_pair_b[11:0]),
        .spn_pair_credit (spn_pair_credit[0]),
        .spn_rq_valid    (spn_rq_valid[0]),
        .spn_rq_label    (spn_rq_label[11:0]),
        .spn_rs_valid    (spn_rs_valid[0]),
        .spn_rs_root     (spn_rs_root[11:0]),
        .spn_id_valid    (spn_id_valid[0]),
        .spn_id_count    (spn_id_count[2:0]),
        .spn_id_data     (spn_id_data[63:0]),
        .spn_id_credit   (spn_id_credit[2:0]),
        .east_rq_valid   (seam_rq_valid[1]),
        .east_rq_row     (seam_rq_row[11:6]),
        .east_rq_start   (seam_rq_start[21:11]),
        .east_rq_max     (seam_rq_max[5:3]),
        .east_rs_valid   (seam_rs_valid[1]),
        .east_rs_data    (seam_rs_data[95:48]),
        .east_rs_last    (seam_rs_last[1]),
        .east_rs_next    (seam_rs_next[21:11]),
        .east_rs_credit  (seam_rs_credit[1]),
        .east_edge_occ   (seam_edge_occ[127:64]),
        .east_edge_cnt   (seam_edge_cnt[255:128]),
        .east_link       (seam_link[127:64]),
        .east_lab_valid  (seam_lab_valid[1]),
        .east_lab_row    (seam_lab_row[11:6]),
        .east_lab_label  (seam_lab_label[19:10]),
        .west_rq_valid   (seam_rq_valid[0]),
        .west_rq_row     (seam_rq_row[5:0]),
        .west_rq_start   (seam_rq_start[10:0]),
        .west_rq_max     (seam_rq_max[2:0]),
        .west_rs_valid   (seam_rs_valid[0]),
        .west_rs_data    (seam_rs_data[47:0]),
        .west_rs_last    (seam_rs_last[0]),
        .west_rs_next    (seam_rs_next[10:0]),
        .west_rs_credit  (seam_rs_credit[0]),
        .west_edge_occ   (seam_edge_occ[63:0]),
        .west_edge_cnt   (seam_edge_cnt[127:0]),
        .west_link       (seam_link[63:0]),
        .west_lab_valid  (seam_lab_valid[0]),
        .west_lab_row    (seam_lab_row[5:0]),
        .west_lab_label  (seam_lab_label[9:0])
    );

    clu_stripe u_stripe1 (
        .clk             (stripe_clk[1]),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (8'd0),
        .scan_out        (),
        .spn_stripe_id   (2'd1),
        .spn_phase       (spn_phase[5:3]),
        .spn_west_active (spn_west_active[1]),
        .spn_east_active (spn_east_active[1]),
        .spn_thresh_sq   (spn_thresh_sq[63:32]),
        .spn_pt_valid    (spn_pt_valid[1]),
        .spn_pt_cell     (spn_pt_cell[19:10]),
        .spn_pt_x        (spn_pt_x[31:16]),
        .spn_pt_y        (spn_pt_y[31:16]),
        .spn_pt_z        (spn_pt_z[31:16]),
        .spn_done        (spn_done[1]),
        .spn_sweeps      (spn_sweeps[7:4]),
        .spn_pair_valid  (spn_pair_valid[1]),
        .spn_pair_a      (spn_pair_a[23:12]),
        .spn_pair_b      (spn_pair_b[23:12]),
        .spn_pair_credit (spn_pair_credit[1]),
        .spn_rq_valid    (spn_rq_valid[1]),
        .spn_rq_label    (spn_rq_label[23:12]),
        .spn_rs_valid    (spn_rs_valid[1]),
        .spn_rs_root     (spn_rs_root[23:12]),
        .spn_id_valid    (spn_id_valid[1]),
        .spn_id_count    (spn_id_count[5:3]),
        .spn_id_data     (spn_id_data[127:64]),
        .spn_id_credit   (spn_id_credit[5:3]),
        .east_rq_valid   (seam_rq_valid[2]),
        .east_rq_row     (seam_rq_row[17:12]),
        .east_rq_start   (seam_rq_start[32:22]),
        .east_rq_max     (seam_rq_max[8:6]),
        .east_rs_valid   (seam_rs_valid[2]),
        .east_rs_data    (seam_rs_data[143:96]),
        .east_rs_last    (seam_rs_last[2]),
        .east_rs_next    (seam_rs_next[32:22]),
        .east_rs_credit  (seam_rs_credit[2]),
        .east_edge_occ   (seam_edge_occ[191:128]),
        .east_edge_cnt   (seam_edge_cnt[383:256]),
        .east_link       (seam_link[191:128]),
        .east_lab_valid  (seam_lab_valid[2]),
        .east_lab_row    (seam_lab_row[17:12]),
        .east_lab_label  (seam_lab_label[29:20]),
        .west_rq_valid   (seam_rq_valid[1]),
        .west_rq_row     (seam_rq_row[11:6]),
        .west_rq_start   (seam_rq_start[21:11]),
        .west_rq_max     (seam_rq_max[5:3]),
        .west_rs_valid   (seam_rs_valid[1]),
        .west_rs_data    (seam_rs_data[95:48]),
        .west_rs_last    (seam_rs_last[1]),
        .west_rs_next    (seam_rs_next[21:11]),
        .west_rs_credit  (seam_rs_credit[1]),
        .west_edge_occ   (seam_edge_occ[127:64]),
        .west_edge_cnt   (seam_edge_cnt[255:128]),
        .west_link       (seam_link[127:64]),
        .west_lab_valid  (seam_lab_valid[1]),
        .west_lab_row    (seam_lab_row[11:6]),
        .west_lab_label  (seam_lab_label[19:10])
    );

    clu_stripe u_stripe2 (
        .clk             (stripe_clk[2]),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (8'd0),
        .scan_out        (),
        .spn_stripe_id   (2'd2),
        .spn_phase       (spn_phase[8:6]),
        .spn_west_active (spn_west_active[2]),
        .spn_east_active (spn_east_active[2]),
        .spn_thresh_sq   (spn_thresh_sq[95:64]),
        .spn_pt_valid    (spn_pt_valid[2]),
        .spn_pt_cell     (spn_pt_cell[29:20]),
        .spn_pt_x        (spn_pt_x[47:32]),
        .spn_pt_y        (spn_pt_y[47:32]),
        .spn_pt_z        (spn_pt_z[47:32]),
        .spn_done        (spn_done[2]),
        .spn_sweeps      (spn_sweeps[11:8]),
        .spn_pair_valid  (spn_pair_valid[2]),
        .spn_pair_a      (spn_pair_a[35:24]),
        .spn_pair_b      (spn_pair_b[35:24]),
        .spn_pair_credit (spn_pair_credit[2]),
        .spn_rq_valid    (spn_rq_valid[2]),
        .spn_rq_label    (spn_rq_label[35:24]),
        .spn_rs_valid    (spn_rs_valid[2]),
        .spn_rs_root     (spn_rs_root[35:24]),
        .spn_id_valid    (spn_id_valid[2]),
        .spn_id_count    (spn_id_count[8:6]),
        .spn_id_data     (spn_id_data[191:128]),
        .spn_id_credit   (spn_id_credit[8:6]),
        .east_rq_valid   (seam_rq_valid[3]),
        .east_rq_row     (seam_rq_row[23:18]),
        .east_rq_start   (seam_rq_start[43:33]),
        .east_rq_max     (seam_rq_max[11:9]),
        .east_rs_valid   (seam_rs_valid[3]),
        .east_rs_data    (seam_rs_data[191:144]),
        .east_rs_last    (seam_rs_last[3]),
        .east_rs_next    (seam_rs_next[43:33]),
        .east_rs_credit  (seam_rs_credit[3]),
        .east_edge_occ   (seam_edge_occ[255:192]),
        .east_edge_cnt   (seam_edge_cnt[511:384]),
        .east_link       (seam_link[255:192]),
        .east_lab_valid  (seam_lab_valid[3]),
        .east_lab_row    (seam_lab_row[23:18]),
        .east_lab_label  (seam_lab_label[39:30]),
        .west_rq_valid   (seam_rq_valid[2]),
        .west_rq_row     (seam_rq_row[17:12]),
        .west_rq_start   (seam_rq_start[32:22]),
        .west_rq_max     (seam_rq_max[8:6]),
        .west_rs_valid   (seam_rs_valid[2]),
        .west_rs_data    (seam_rs_data[143:96]),
        .west_rs_last    (seam_rs_last[2]),
        .west_rs_next    (seam_rs_next[32:22]),
        .west_rs_credit  (seam_rs_credit[2]),
        .west_edge_occ   (seam_edge_occ[191:128]),
        .west_edge_cnt   (seam_edge_cnt[383:256]),
        .west_link       (seam_link[191:128]),
        .west_lab_valid  (seam_lab_valid[2]),
        .west_lab_row    (seam_lab_row[17:12]),
        .west_lab_label  (seam_lab_label[29:20])
    );

    clu_stripe u_stripe3 (
        .clk             (stripe_clk[3]),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (8'd0),
        .scan_out        (),
        .spn_stripe_id   (2'd3),
        .spn_phase       (spn_phase[11:9]),
        .spn_west_active (spn_west_active[3]),
        .spn_east_active (spn_east_active[3]),
        .spn_thresh_sq   (spn_thresh_sq[127:96]),
        .spn_pt_valid    (spn_pt_valid[3]),
        .spn_pt_cell     (spn_pt_cell[39:30]),
        .spn_pt_x        (spn_pt_x[63:48]),
        .spn_pt_y        (spn_pt_y[63:48]),
        .spn_pt_z        (spn_pt_z[63:48]),
        .spn_done        (spn_done[3]),
        .spn_sweeps      (spn_sweeps[15:12]),
        .spn_pair_valid  (spn_pair_valid[3]),
        .spn_pair_a      (spn_pair_a[47:36]),
        .spn_pair_b      (spn_pair_b[47:36]),
        .spn_pair_credit (1'b0),
        .spn_rq_valid    (spn_rq_valid[3]),
        .spn_rq_label    (spn_rq_label[47:36]),
        .spn_rs_valid    (spn_rs_valid[3]),
        .spn_rs_root     (spn_rs_root[47:36]),
        .spn_id_valid    (spn_id_valid[3]),
        .spn_id_count    (spn_id_count[11:9]),
        .spn_id_data     (spn_id_data[255:192]),
        .spn_id_credit   (spn_id_credit[11:9]),
        .east_rq_valid   (seam_rq_valid[4]),
        .east_rq_row     (seam_rq_row[29:24]),
        .east_rq_start   (seam_rq_start[54:44]),
        .east_rq_max     (seam_rq_max[14:12]),
        .east_rs_valid   (seam_rs_valid[4]),
        .east_rs_data    (seam_rs_data[239:192]),
        .east_rs_last    (seam_rs_last[4]),
        .east_rs_next    (seam_rs_next[54:44]),
        .east_rs_credit  (seam_rs_credit[4]),
        .east_edge_occ   (seam_edge_occ[319:256]),
        .east_edge_cnt   (seam_edge_cnt[639:512]),
        .east_link       (seam_link[319:256]),
        .east_lab_valid  (seam_lab_valid[4]),
        .east_lab_row    (seam_lab_row[29:24]),
        .east_lab_label  (seam_lab_label[49:40]),
        .west_rq_valid   (seam_rq_valid[3]),
        .west_rq_row     (seam_rq_row[23:18]),
        .west_rq_start   (seam_rq_start[43:33]),
        .west_rq_max     (seam_rq_max[11:9]),
        .west_rs_valid   (seam_rs_valid[3]),
        .west_rs_data    (seam_rs_data[191:144]),
        .west_rs_last    (seam_rs_last[3]),
        .west_rs_next    (seam_rs_next[43:33]),
        .west_rs_credit  (seam_rs_credit[3]),
        .west_edge_occ   (seam_edge_occ[255:192]),
        .west_edge_cnt   (seam_edge_cnt[511:384]),
        .west_link       (seam_link[255:192]),
        .west_lab_valid  (seam_lab_valid[3]),
        .west_lab_row    (seam_lab_row[23:18]),
        .west_lab_label  (seam_lab_label[39:30])
    );

endmodule
