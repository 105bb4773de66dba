module clu_stripe #(
  parameter LANES = 1
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire [1:0]   spn_stripe_id,
  input  wire [2:0]   spn_phase,
  input  wire         spn_west_active,
  input  wire         spn_east_active,
  input  wire [31:0]  spn_thresh_sq,
  input  wire         spn_pt_valid,
  input  wire [9:0]   spn_pt_cell,
  input  wire [15:0]  spn_pt_x,
  input  wire [15:0]  spn_pt_y,
  input  wire [15:0]  spn_pt_z,
  output reg          spn_done,
  output reg  [3:0]   spn_sweeps,
  output reg          spn_pair_valid,
  output reg  [11:0]  spn_pair_a,
  output reg  [11:0]  spn_pair_b,
  input  wire         spn_pair_credit,
  output reg          spn_rq_valid,
  output reg  [11:0]  spn_rq_label,
  input  wire         spn_rs_valid,
  input  wire [11:0]  spn_rs_root,
  output reg          spn_id_valid,
  output reg  [2:0]   spn_id_count,
  output reg  [63:0]  spn_id_data,
  input  wire [2:0]   spn_id_credit,

  output reg          east_rq_valid,
  output reg  [5:0]   east_rq_row,
  output reg  [10:0]  east_rq_start,
  output reg  [2:0]   east_rq_max,
  input  wire         east_rs_valid,
  input  wire [47:0]  east_rs_data,
  input  wire         east_rs_last,
  input  wire [10:0]  east_rs_next,
  output reg          east_rs_credit,
  input  wire [63:0]  east_edge_occ,
  input  wire [127:0] east_edge_cnt,
  output reg  [63:0]  east_link,
  input  wire         east_lab_valid,
  input  wire [5:0]   east_lab_row,
  input  wire [9:0]   east_lab_label,

  input  wire         west_rq_valid,
  input  wire [5:0]   west_rq_row,
  input  wire [10:0]  west_rq_start,
  input  wire [2:0]   west_rq_max,
  output reg          west_rs_valid,
  output reg  [47:0]  west_rs_data,
  output reg          west_rs_last,
  output reg  [10:0]  west_rs_next,
  input  wire         west_rs_credit,
  output reg  [63:0]  west_edge_occ,
  output reg  [127:0] west_edge_cnt,
  input  wire [63:0]  west_link,
  output reg          west_lab_valid,
  output reg  [5:0]   west_lab_row,
  output reg  [9:0]   west_lab_label
);

  localparam [2:0] PHASE_INGEST = 3'd1;
  localparam [2:0] PHASE_PAIRS  = 3'd2;
  localparam [2:0] PHASE_MERGE  = 3'd4;
  localparam [2:0] PHASE_IDFILL = 3'd5;
  localparam [2:0] PHASE_CLEAR  = 3'd7;

  // lane count
  // Only one lane is built and tested. At three or four lanes the lanes can
  // hold 12 or 16 list requests against the serving queue of eight, which has
  // no credit, so other counts are refused at elaboration.
  generate
    if (LANES != 1) begin : gen_lanes_refused
      $error("clu_stripe: only LANES = 1 is built and tested");
    end
  endgenerate

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // reset register
  reg reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // control
  wire [2:0]  phase;
  wire        pending_start;
  wire        clear;
  wire        pairs_start;
  wire        sweep_start;
  wire        merge_start;
  wire        idfill_start;
  wire        egress_start;
  wire        stripe_done;
  wire        ingest_busy;
  wire        pairs_done;
  wire        sweep_done;
  wire        merge_done;
  wire        idfill_done;
  wire        egress_done;

  // input port registers
  reg         in_pt_valid;
  reg [9:0]   in_pt_cell;
  reg [15:0]  in_pt_x;
  reg [15:0]  in_pt_y;
  reg [15:0]  in_pt_z;
  reg [2:0]   in_phase;
  reg [1:0]   in_stripe_id;
  reg         in_east_active;
  reg [31:0]  in_thresh_sq;
  reg         in_pair_credit;
  reg         in_rs_valid;
  reg [11:0]  in_rs_root;
  reg [2:0]   in_id_credit;
  reg         in_east_rs_valid;
  reg [47:0]  in_east_rs_data;
  reg         in_east_rs_last;
  reg [10:0]  in_east_rs_next;
  reg [63:0]  in_east_edge_occ;
  reg [127:0] in_east_edge_cnt;
  reg         in_west_rq_valid;
  reg [5:0]   in_west_rq_row;
  reg [10:0]  in_west_rq_start;
  reg [2:0]   in_west_rq_max;
  reg         in_west_rs_credit;
  reg [63:0]  in_west_link;
  reg         in_east_lab_valid;
  reg [5:0]   in_east_lab_row;
  reg [9:0]   in_east_lab_label;

  // slow inputs load only while they can change
  wire edge_capture = pending_start | (phase == PHASE_INGEST);
  wire link_capture = pending_start | (phase == PHASE_PAIRS);
  wire setting_capture = pending_start | ~reset_n;

  // input valids follow the pin reset, so a transfer in the first cycle after reset is kept
  always @(posedge clk) begin
    if (!rst_n) begin
      in_pt_valid <= 1'b0;
      in_phase <= 3'd0;
      in_pair_credit <= 1'b0;
      in_rs_valid <= 1'b0;
      in_id_credit <= 3'd0;
      in_east_rs_valid <= 1'b0;
      in_west_rq_valid <= 1'b0;
      in_west_rs_credit <= 1'b0;
      in_east_lab_valid <= 1'b0;
    end else begin
      in_pt_valid <= spn_pt_valid;
      in_phase <= spn_phase;
      in_pair_credit <= spn_pair_credit;
      in_rs_valid <= spn_rs_valid;
      in_id_credit <= spn_id_credit;
      in_east_rs_valid <= east_rs_valid;
      in_west_rq_valid <= west_rq_valid;
      in_west_rs_credit <= west_rs_credit;
      in_east_lab_valid <= east_lab_valid;
    end
  end

  always @(posedge clk) begin
    if (east_lab_valid) begin
      in_east_lab_row <= east_lab_row;
      in_east_lab_label <= east_lab_label;
    end
  end

  always @(posedge clk) begin
    if (spn_pt_valid) begin
      in_pt_cell <= spn_pt_cell;
      in_pt_x <= spn_pt_x;
      in_pt_y <= spn_pt_y;
      in_pt_z <= spn_pt_z;
    end
  end

  always @(posedge clk) begin
    if (spn_rs_valid)
      in_rs_root <= spn_rs_root;
  end

  always @(posedge clk) begin
    if (east_rs_valid) begin
      in_east_rs_data <= east_rs_data;
      in_east_rs_last <= east_rs_last;
      in_east_rs_next <= east_rs_next;
    end
  end

  always @(posedge clk) begin
    if (west_rq_valid) begin
      in_west_rq_row <= west_rq_row;
      in_west_rq_start <= west_rq_start;
      in_west_rq_max <= west_rq_max;
    end
  end

  always @(posedge clk) begin
    if (setting_capture) begin
      in_stripe_id <= spn_stripe_id;
      in_east_active <= spn_east_active;
      in_thresh_sq <= spn_thresh_sq;
    end
  end

  always @(posedge clk) begin
    if (edge_capture) begin
      in_east_edge_occ <= east_edge_occ;
      in_east_edge_cnt <= east_edge_cnt;
    end
  end

  always @(posedge clk) begin
    if (link_capture)
      in_west_link <= west_link;
  end

  // phase control
  stripe_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (reset_n),
    .phase_in      (in_phase),
    .ingest_busy   (ingest_busy),
    .pairs_done    (pairs_done),
    .sweep_done    (sweep_done),
    .merge_done    (merge_done),
    .idfill_done   (idfill_done),
    .egress_done   (egress_done),
    .phase         (phase),
    .pairs_start   (pairs_start),
    .sweep_start   (sweep_start),
    .merge_start   (merge_start),
    .idfill_start  (idfill_start),
    .egress_start  (egress_start),
    .clear         (clear),
    .done          (stripe_done),
    .pending_start (pending_start)
  );

  // memories
  wire [3:0]   bank_ce;
  wire [3:0]   bank_we;
  wire [31:0]  bank_addr;
  wire [255:0] bank_wdata;
  wire [255:0] bank_rdata;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_bank
      sram_256x64 u_bank (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[g]),
        .we      (bank_we[g]),
        .addr    (bank_addr[8*g+7:8*g]),
        .wdata   (bank_wdata[64*g+63:64*g]),
        .rdata   (bank_rdata[64*g+63:64*g])
      );
    end
  endgenerate

  wire         label_re;
  reg  [5:0]   label_raddr;
  wire [191:0] lab_rdata;
  wire         label_we;
  wire [5:0]   label_waddr;
  wire [191:0] label_wdata;
  wire [191:0] label_wmask;

  generate
    for (g = 0; g < 3; g = g + 1) begin : g_label
      rf_64x64 u_label (
        .clk     (clk),
        .scan_en (scan_en),
        .re      (label_re),
        .raddr   (label_raddr),
        .rdata   (lab_rdata[64*g+63:64*g]),
        .we      (label_we),
        .waddr   (label_waddr),
        .wdata   (label_wdata[64*g+63:64*g]),
        .wmask   (label_wmask[64*g+63:64*g])
      );
    end
  endgenerate

  wire         cb_ce;
  wire         cb_we;
  reg  [7:0]   cb_addr;
  reg  [127:0] cb_wdata;
  wire [127:0] cb_rdata;

  sram_256x128 u_count_base (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cb_ce),
    .we      (cb_we),
    .addr    (cb_addr),
    .wdata   (cb_wdata),
    .rdata   (cb_rdata)
  );

  // occupancy
  wire [1023:0] occ_map;
  wire [127:0]  half_occ;
  wire [63:0]   edge_occ;
  wire [127:0]  edge_cnt;
  wire          occ_set;
  wire [9:0]    occ_set_cell;
  wire [1:0]    occ_set_count;
  wire [15:0]   occ_set_row;

  stripe_occupancy u_occupancy (
    .clk       (clk),
    .rst_n     (reset_n),
    .clear     (clear),
    .set_valid (occ_set),
    .set_cell  (occ_set_cell),
    .set_count (occ_set_count),
    .set_bits  (occ_set_row),
    .occ_map   (occ_map),
    .half_occ  (half_occ),
    .edge_occ  (edge_occ),
    .edge_cnt  (edge_cnt)
  );

  wire [5:0]  pairs_occ_row;
  wire [15:0] pairs_occ_bits = occ_map[16*pairs_occ_row +: 16];
  wire [5:0]  idfill_occ_row;
  wire [15:0] idfill_occ_bits = occ_map[16*idfill_occ_row +: 16];

  // requesters of the label rows, the count/base macro and the banks
  wire         ingest_lab_req;
  wire [5:0]   ingest_lab_row;
  wire         ingest_labw_req;
  wire [5:0]   ingest_labw_row;
  wire [191:0] ingest_labw_data;
  wire [191:0] ingest_labw_mask;
  wire         ingest_bank_req;
  wire [9:0]   ingest_bank_slot;
  wire [63:0]  ingest_bank_wdata;
  wire [10:0]  point_count;

  wire         seam_lab_req;
  wire [5:0]   seam_lab_row;
  wire         seam_bank_req;
  wire [9:0]   seam_bank_slot;
  wire         seam_bank_gnt;
  wire [63:0]  seam_bank_rdata;

  wire         sweep_lab_req;
  wire [5:0]   sweep_lab_row;
  wire         sweep_labw_req;
  wire [5:0]   sweep_labw_row;
  wire [191:0] sweep_labw_data;
  wire         sweep_cb_req;
  wire [7:0]   sweep_cb_addr;

  wire         pairs_lab_req;
  wire [5:0]   pairs_lab_row;
  wire         pairs_cb_req;
  wire         pairs_cb_we;
  wire [7:0]   pairs_cb_addr;
  wire [127:0] pairs_cb_wdata;

  wire         idfill_lab_req;
  wire [5:0]   idfill_lab_row;
  wire         idfill_cb_req;
  wire         idfill_cb_we;
  wire [7:0]   idfill_cb_addr;
  wire [127:0] idfill_cb_wdata;

  // label row read port: ingest, seam, sweep, pairs, idfill
  wire seam_lab_gnt = seam_lab_req & ~ingest_lab_req;
  wire sweep_lab_gnt = sweep_lab_req & ~ingest_lab_req & ~seam_lab_req;
  wire pairs_lab_gnt = pairs_lab_req & ~ingest_lab_req & ~seam_lab_req & ~sweep_lab_req;
  wire idfill_lab_gnt = idfill_lab_req & ~ingest_lab_req & ~seam_lab_req & ~sweep_lab_req & ~pairs_lab_req;

  assign label_re = ingest_lab_req | seam_lab_req | sweep_lab_req | pairs_lab_req | idfill_lab_req;

  always @(*) begin
    if (ingest_lab_req)
      label_raddr = ingest_lab_row;
    else if (seam_lab_req)
      label_raddr = seam_lab_row;
    else if (sweep_lab_req)
      label_raddr = sweep_lab_row;
    else if (pairs_lab_req)
      label_raddr = pairs_lab_row;
    else
      label_raddr = idfill_lab_row;
  end

  // label row write port: ingest, sweep
  // The sweep writes whole rows, and only in its own phase, so it needs no grant.
  assign label_we = ingest_labw_req | sweep_labw_req;
  assign label_waddr = ingest_labw_req ? ingest_labw_row : sweep_labw_row;
  assign label_wdata = ingest_labw_req ? ingest_labw_data : sweep_labw_data;
  assign label_wmask = ingest_labw_req ? ingest_labw_mask : {192{1'b1}};

  // count/base port: pairs, sweep, idfill
  wire pairs_cb_gnt = pairs_cb_req;
  wire sweep_cb_gnt = sweep_cb_req & ~pairs_cb_req;
  wire idfill_cb_gnt = idfill_cb_req & ~pairs_cb_req & ~sweep_cb_req;

  assign cb_ce = pairs_cb_req | sweep_cb_req | idfill_cb_req;
  assign cb_we = pairs_cb_req ? pairs_cb_we : (~sweep_cb_req & idfill_cb_we);

  always @(*) begin
    if (pairs_cb_req) begin
      cb_addr = pairs_cb_addr;
      cb_wdata = pairs_cb_wdata;
    end else if (sweep_cb_req) begin
      cb_addr = sweep_cb_addr;
      cb_wdata = 128'd0;
    end else begin
      cb_addr = idfill_cb_addr;
      cb_wdata = idfill_cb_wdata;
    end
  end

  // ingest
  wire [2:0]   entry_count;
  wire [69:0]  entry_cell;
  wire [69:0]  entry_slot;

  stripe_ingest u_ingest (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear         (clear),
    .pt_valid      (in_pt_valid),
    .pt_cell       (in_pt_cell),
    .pt_x          (in_pt_x),
    .pt_y          (in_pt_y),
    .pt_z          (in_pt_z),
    .occ_map       (occ_map),
    .lab_req       (ingest_lab_req),
    .lab_row       (ingest_lab_row),
    .lab_rdata     (lab_rdata),
    .labw_req      (ingest_labw_req),
    .labw_row      (ingest_labw_row),
    .labw_data     (ingest_labw_data),
    .labw_mask     (ingest_labw_mask),
    .bank_req      (ingest_bank_req),
    .bank_slot     (ingest_bank_slot),
    .bank_wdata    (ingest_bank_wdata),
    .occ_set       (occ_set),
    .occ_set_cell  (occ_set_cell),
    .occ_set_count (occ_set_count),
    .occ_set_row   (occ_set_row),
    .point_count   (point_count),
    .entry_count   (entry_count),
    .entry_cell    (entry_cell),
    .entry_slot    (entry_slot),
    .busy          (ingest_busy)
  );

  // bank arbiters and crossbar
  wire               egress_bank_req;
  wire [7:0]         egress_bank_addr;
  wire               egress_bank_gnt;
  wire               egress_bank_rvalid;
  wire [63:0]        egress_bank_ids;
  wire [9:0]         fill_wr_req;
  wire [99:0]        fill_wr_slot;
  wire [119:0]       fill_wr_id;
  wire [9:0]         fill_rd_req;
  wire [99:0]        fill_rd_slot;
  wire [9:0]         fill_rd_gnt;
  wire [9:0]         fill_rd_rvalid;
  wire [119:0]       fill_rd_link;
  wire [4*LANES-1:0]   lane_bank_req;
  wire [40*LANES-1:0]  lane_bank_slot;
  wire [4*LANES-1:0]   lane_bank_gnt;
  wire [256*LANES-1:0] lane_bank_rdata;

  // id fill walkers and pair-test readers never share a phase, so each group gets its own arbiter
  reg fill_mode;

  always @(posedge clk) begin
    if (!reset_n)
      fill_mode <= 1'b0;
    else
      fill_mode <= (phase == PHASE_MERGE) | (phase == PHASE_IDFILL);
  end

  stripe_bank_xbar #(
    .LANES (LANES),
    .PORTS (4)
  ) u_bank_xbar (
    .clk            (clk),
    .rst_n          (reset_n),
    .fill_mode      (fill_mode),
    .ingest_req     (ingest_bank_req),
    .ingest_slot    (ingest_bank_slot),
    .ingest_wdata   (ingest_bank_wdata),
    .egress_req     (egress_bank_req),
    .egress_addr    (egress_bank_addr),
    .egress_gnt     (egress_bank_gnt),
    .egress_rvalid  (egress_bank_rvalid),
    .egress_ids     (egress_bank_ids),
    .fill_wr_req    (fill_wr_req),
    .fill_wr_slot   (fill_wr_slot),
    .fill_wr_id     (fill_wr_id),
    .fill_rd_req    (fill_rd_req),
    .fill_rd_slot   (fill_rd_slot),
    .fill_rd_gnt    (fill_rd_gnt),
    .fill_rd_rvalid (fill_rd_rvalid),
    .fill_rd_link   (fill_rd_link),
    .seam_req       (seam_bank_req),
    .seam_slot      (seam_bank_slot),
    .seam_gnt       (seam_bank_gnt),
    .seam_rdata     (seam_bank_rdata),
    .lane_req       (lane_bank_req),
    .lane_slot      (lane_bank_slot),
    .lane_gnt       (lane_bank_gnt),
    .lane_rdata     (lane_bank_rdata),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata)
  );

  // pair scheduler
  wire [LANES-1:0] job_valid;
  wire [LANES-1:0] job_ready;
  wire [3:0]       job_tag;
  wire [1:0]       job_inner_count;
  wire [9:0]       job_inner_head;
  wire             job_inner_remote;
  wire [9:0]       job_outer_head;
  wire [1:0]       job_outer_count;
  wire             job_outer_remote;
  wire [5:0]       job_remote_row;
  wire [LANES-1:0] result_valid;
  wire [LANES-1:0] result_link;
  wire [4*LANES-1:0] result_tag;
  wire [63:0]      link_e;
  wire [63:0]      link_se;
  wire [63:0]      link_ne;
  wire [63:0]      pairs_east_link;

  stripe_pairs #(
    .LANES (LANES)
  ) u_pairs (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (reset_n),
    .start            (pairs_start),
    .clear            (clear),
    .done             (pairs_done),
    .east_active      (in_east_active),
    .occ_row          (pairs_occ_row),
    .occ_bits         (pairs_occ_bits),
    .east_edge_occ    (in_east_edge_occ),
    .east_edge_cnt    (in_east_edge_cnt),
    .lab_req          (pairs_lab_req),
    .lab_row          (pairs_lab_row),
    .lab_gnt          (pairs_lab_gnt),
    .lab_rdata        (lab_rdata),
    .cb_req           (pairs_cb_req),
    .cb_we            (pairs_cb_we),
    .cb_addr          (pairs_cb_addr),
    .cb_wdata         (pairs_cb_wdata),
    .cb_gnt           (pairs_cb_gnt),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_tag          (job_tag),
    .job_inner_count  (job_inner_count),
    .job_inner_head   (job_inner_head),
    .job_inner_remote (job_inner_remote),
    .job_outer_head   (job_outer_head),
    .job_outer_count  (job_outer_count),
    .job_outer_remote (job_outer_remote),
    .job_remote_row   (job_remote_row),
    .result_valid     (result_valid),
    .result_link      (result_link),
    .result_tag       (result_tag),
    .link_e           (link_e),
    .link_se          (link_se),
    .link_ne          (link_ne),
    .east_link        (pairs_east_link)
  );

  // distance lanes
  wire [LANES-1:0]    lane_seam_req;
  wire [6*LANES-1:0]  lane_seam_row;
  wire [11*LANES-1:0] lane_seam_start;
  wire [3*LANES-1:0]  lane_seam_max;
  wire [LANES-1:0]    lane_seam_gnt;
  wire [LANES-1:0]    lane_seam_valid;
  wire [47:0]         lane_seam_data;
  wire                lane_seam_last;
  wire [10:0]         lane_seam_next;
  wire [LANES-1:0]    lane_seam_ready;

  generate
    for (g = 0; g < LANES; g = g + 1) begin : g_lane
      stripe_lane u_lane (
        .clk              (clk),
        .rst_n            (reset_n),
        .clear            (clear),
        .thresh_sq        (in_thresh_sq),
        .job_valid        (job_valid[g]),
        .job_ready        (job_ready[g]),
        .job_tag          (job_tag),
        .job_inner_count  (job_inner_count),
        .job_inner_head   (job_inner_head),
        .job_inner_remote (job_inner_remote),
        .job_outer_head   (job_outer_head),
        .job_outer_count  (job_outer_count),
        .job_outer_remote (job_outer_remote),
        .job_remote_row   (job_remote_row),
        .result_valid     (result_valid[g]),
        .result_link      (result_link[g]),
        .result_tag       (result_tag[4*g+3:4*g]),
        .bank_req         (lane_bank_req[4*g+3:4*g]),
        .bank_slot        (lane_bank_slot[40*g+39:40*g]),
        .bank_gnt         (lane_bank_gnt[4*g+3:4*g]),
        .bank_rdata       (lane_bank_rdata[256*g+255:256*g]),
        .seam_req         (lane_seam_req[g]),
        .seam_row         (lane_seam_row[6*g+5:6*g]),
        .seam_start       (lane_seam_start[11*g+10:11*g]),
        .seam_max         (lane_seam_max[3*g+2:3*g]),
        .seam_gnt         (lane_seam_gnt[g]),
        .seam_valid       (lane_seam_valid[g]),
        .seam_data        (lane_seam_data),
        .seam_last        (lane_seam_last),
        .seam_next        (lane_seam_next),
        .seam_ready       (lane_seam_ready[g])
      );
    end
  endgenerate

  // seam server and client
  wire         seam_west_rs_valid;
  wire [47:0]  seam_west_rs_data;
  wire         seam_west_rs_last;
  wire [10:0]  seam_west_rs_next;
  wire         seam_east_rq_valid;
  wire [5:0]   seam_east_rq_row;
  wire [10:0]  seam_east_rq_start;
  wire [2:0]   seam_east_rq_max;
  wire         seam_east_rs_credit;

  stripe_seam #(
    .LANES (LANES)
  ) u_seam (
    .clk            (clk),
    .rst_n          (reset_n),
    .phase          (phase),
    .clear          (clear),
    .west_rq_valid  (in_west_rq_valid),
    .west_rq_row    (in_west_rq_row),
    .west_rq_start  (in_west_rq_start),
    .west_rq_max    (in_west_rq_max),
    .west_rs_valid  (seam_west_rs_valid),
    .west_rs_data   (seam_west_rs_data),
    .west_rs_last   (seam_west_rs_last),
    .west_rs_next   (seam_west_rs_next),
    .west_rs_credit (in_west_rs_credit),
    .bank_req       (seam_bank_req),
    .bank_slot      (seam_bank_slot),
    .bank_gnt       (seam_bank_gnt),
    .bank_rdata     (seam_bank_rdata),
    .lab_req        (seam_lab_req),
    .lab_row        (seam_lab_row),
    .lab_gnt        (seam_lab_gnt),
    .lab_rdata      (lab_rdata),
    .east_rq_valid  (seam_east_rq_valid),
    .east_rq_row    (seam_east_rq_row),
    .east_rq_start  (seam_east_rq_start),
    .east_rq_max    (seam_east_rq_max),
    .east_rs_valid  (in_east_rs_valid),
    .east_rs_data   (in_east_rs_data),
    .east_rs_last   (in_east_rs_last),
    .east_rs_next   (in_east_rs_next),
    .east_rs_credit (seam_east_rs_credit),
    .lane_req       (lane_seam_req),
    .lane_row       (lane_seam_row),
    .lane_start     (lane_seam_start),
    .lane_max       (lane_seam_max),
    .lane_gnt       (lane_seam_gnt),
    .lane_valid     (lane_seam_valid),
    .lane_data      (lane_seam_data),
    .lane_last      (lane_seam_last),
    .lane_next      (lane_seam_next),
    .lane_ready     (lane_seam_ready)
  );

  // label sweeps
  wire [3:0] sweeps;
  wire       sweep_edge_write;
  wire       sweep_west_edge_valid;
  wire       sweep_east_edge_valid;
  wire [5:0] sweep_edge_row;
  wire [9:0] sweep_west_edge_label;
  wire [9:0] sweep_east_edge_label;

  stripe_sweep u_sweep (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (sweep_start),
    .done      (sweep_done),
    .sweeps    (sweeps),
    .link_e    (link_e),
    .link_se   (link_se),
    .link_ne   (link_ne),
    .west_link (in_west_link),
    .lab_req   (sweep_lab_req),
    .lab_row   (sweep_lab_row),
    .lab_gnt   (sweep_lab_gnt),
    .lab_rdata (lab_rdata),
    .labw_req  (sweep_labw_req),
    .labw_row  (sweep_labw_row),
    .labw_data (sweep_labw_data),
    .edge_write      (sweep_edge_write),
    .west_edge_valid (sweep_west_edge_valid),
    .east_edge_valid (sweep_east_edge_valid),
    .edge_row        (sweep_edge_row),
    .west_edge_label (sweep_west_edge_label),
    .east_edge_label (sweep_east_edge_label),
    .cb_req    (sweep_cb_req),
    .cb_addr   (sweep_cb_addr),
    .cb_gnt    (sweep_cb_gnt),
    .cb_rdata  (cb_rdata)
  );

  // seam label pairs
  wire        pair_valid;
  wire [11:0] pair_a;
  wire [11:0] pair_b;

  stripe_merge u_merge (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (sweep_start),
    .close          (merge_start),
    .done           (merge_done),
    .east_active    (in_east_active),
    .stripe_id      (in_stripe_id),
    .link_e         (link_e),
    .link_se        (link_se),
    .link_ne        (link_ne),
    .own_write      (sweep_edge_write),
    .own_valid      (sweep_east_edge_valid),
    .own_row        (sweep_edge_row),
    .own_label      (sweep_east_edge_label),
    .east_valid     (in_east_lab_valid),
    .east_row       (in_east_lab_row),
    .east_label     (in_east_lab_label),
    .pair_valid     (pair_valid),
    .pair_a         (pair_a),
    .pair_b         (pair_b),
    .pair_credit    (in_pair_credit)
  );

  // id fill
  wire        rq_valid;
  wire [11:0] rq_label;

  stripe_idfill u_idfill (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (merge_start),
    .answers_open (phase == PHASE_IDFILL),
    .done         (idfill_done),
    .stripe_id    (in_stripe_id),
    .occ_row      (idfill_occ_row),
    .occ_bits     (idfill_occ_bits),
    .occ_halves   (half_occ),
    .lab_req      (idfill_lab_req),
    .lab_row      (idfill_lab_row),
    .lab_gnt      (idfill_lab_gnt),
    .lab_rdata    (lab_rdata),
    .cb_req       (idfill_cb_req),
    .cb_we        (idfill_cb_we),
    .cb_addr      (idfill_cb_addr),
    .cb_wdata     (idfill_cb_wdata),
    .cb_gnt       (idfill_cb_gnt),
    .cb_rdata     (cb_rdata),
    .rq_valid     (rq_valid),
    .rq_label     (rq_label),
    .rs_valid     (in_rs_valid),
    .rs_root      (in_rs_root),
    .wr_req       (fill_wr_req),
    .wr_slot      (fill_wr_slot),
    .wr_id        (fill_wr_id),
    .rd_req       (fill_rd_req),
    .rd_slot      (fill_rd_slot),
    .rd_gnt       (fill_rd_gnt),
    .rd_rvalid    (fill_rd_rvalid),
    .rd_link      (fill_rd_link),
    .entry_count  (entry_count),
    .entry_cell   (entry_cell),
    .entry_slot   (entry_slot)
  );

  // egress
  wire        id_valid;
  wire [2:0]  id_count;
  wire [63:0] id_data;

  stripe_egress u_egress (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (egress_start),
    .done        (egress_done),
    .point_count (point_count),
    .bank_req    (egress_bank_req),
    .bank_addr   (egress_bank_addr),
    .bank_gnt    (egress_bank_gnt),
    .bank_rvalid (egress_bank_rvalid),
    .bank_ids    (egress_bank_ids),
    .id_credit   (in_id_credit),
    .id_valid    (id_valid),
    .id_count    (id_count),
    .id_data     (id_data)
  );

  // output port registers
  wire edge_update = pending_start | (phase == PHASE_INGEST) | (phase == PHASE_CLEAR);
  wire link_update = pending_start | (phase == PHASE_PAIRS) | (phase == PHASE_CLEAR);

  always @(posedge clk) begin
    if (!reset_n) begin
      spn_done <= 1'b0;
      spn_sweeps <= 4'd0;
      spn_pair_valid <= 1'b0;
      spn_rq_valid <= 1'b0;
      spn_id_valid <= 1'b0;
      east_rq_valid <= 1'b0;
      east_rs_credit <= 1'b0;
      west_rs_valid <= 1'b0;
      west_lab_valid <= 1'b0;
    end else begin
      spn_done <= stripe_done;
      spn_sweeps <= sweeps;
      spn_pair_valid <= pair_valid;
      spn_rq_valid <= rq_valid;
      spn_id_valid <= id_valid;
      east_rq_valid <= seam_east_rq_valid;
      east_rs_credit <= seam_east_rs_credit;
      west_rs_valid <= seam_west_rs_valid;
      west_lab_valid <= sweep_west_edge_valid;
    end
  end

  always @(posedge clk) begin
    if (sweep_west_edge_valid) begin
      west_lab_row <= sweep_edge_row;
      west_lab_label <= sweep_west_edge_label;
    end
  end

  always @(posedge clk) begin
    if (pair_valid) begin
      spn_pair_a <= pair_a;
      spn_pair_b <= pair_b;
    end
  end

  always @(posedge clk) begin
    if (rq_valid)
      spn_rq_label <= rq_label;
  end

  always @(posedge clk) begin
    if (id_valid) begin
      spn_id_count <= id_count;
      spn_id_data <= id_data;
    end
  end

  always @(posedge clk) begin
    if (seam_east_rq_valid) begin
      east_rq_row <= seam_east_rq_row;
      east_rq_start <= seam_east_rq_start;
      east_rq_max <= seam_east_rq_max;
    end
  end

  always @(posedge clk) begin
    if (seam_west_rs_valid) begin
      west_rs_data <= seam_west_rs_data;
      west_rs_last <= seam_west_rs_last;
      west_rs_next <= seam_west_rs_next;
    end
  end

  // edge state leaves cleared after reset, so a neighbour never reads stale occupancy
  always @(posedge clk) begin
    if (!reset_n) begin
      west_edge_occ <= 64'd0;
      west_edge_cnt <= 128'd0;
    end else if (edge_update) begin
      west_edge_occ <= edge_occ;
      west_edge_cnt <= edge_cnt;
    end
  end

  always @(posedge clk) begin
    if (!reset_n)
      east_link <= 64'd0;
    else if (link_update)
      east_link <= pairs_east_link;
  end

endmodule
