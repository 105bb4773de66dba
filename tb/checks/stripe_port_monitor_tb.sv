`timescale 1ns/1ps

module stripe_port_monitor_tb;
  localparam bit [2:0] IDLE = 3'd0;
  localparam bit [2:0] INGEST = 3'd1;
  localparam bit [2:0] PAIRS = 3'd2;
  localparam bit [2:0] SWEEP = 3'd3;
  localparam bit [2:0] MERGE = 3'd4;
  localparam bit [2:0] IDFILL = 3'd5;
  localparam bit [2:0] EGRESS = 3'd6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] spn_stripe_id = 2'd0;
  logic [2:0] spn_phase = IDLE;
  logic spn_east_active = 1'b0;
  logic spn_pt_valid = 1'b0;
  logic [9:0] spn_pt_cell = 10'd0;
  logic [15:0] spn_pt_x = 16'd0;
  logic [15:0] spn_pt_y = 16'd0;
  logic [15:0] spn_pt_z = 16'd0;
  logic spn_done = 1'b0;
  logic [3:0] spn_sweeps = 4'd0;
  logic spn_pair_valid = 1'b0;
  logic [11:0] spn_pair_a = 12'd0;
  logic [11:0] spn_pair_b = 12'd0;
  logic spn_pair_credit = 1'b0;
  logic spn_rq_valid = 1'b0;
  logic [11:0] spn_rq_label = 12'd0;
  logic spn_rs_valid = 1'b0;
  logic spn_id_valid = 1'b0;
  logic [2:0] spn_id_count = 3'd0;
  logic [2:0] spn_id_credit = 3'd0;
  logic east_rq_valid = 1'b0;
  logic [5:0] east_rq_row = 6'd0;
  logic [10:0] east_rq_start = 11'h400;
  logic [2:0] east_rq_max = 3'd0;
  logic east_rs_valid = 1'b0;
  logic east_rs_last = 1'b0;
  logic east_rs_credit = 1'b0;
  logic [63:0] east_edge_occ = 64'd0;
  logic [63:0] east_link = 64'd0;
  logic west_rq_valid = 1'b0;
  logic [5:0] west_rq_row = 6'd0;
  logic [10:0] west_rq_start = 11'h400;
  logic [2:0] west_rq_max = 3'd0;
  logic west_rs_valid = 1'b0;
  logic [47:0] west_rs_data = 48'd0;
  logic west_rs_last = 1'b0;
  logic [10:0] west_rs_next = 11'h400;
  logic west_rs_credit = 1'b0;
  logic [63:0] west_edge_occ = 64'd0;
  logic [127:0] west_edge_cnt = 128'd0;
  logic west_lab_valid = 1'b0;
  logic [5:0] west_lab_row = 6'd0;
  logic [9:0] west_lab_label = 10'd0;

  stripe_port_monitor u_monitor (.*);

  always #0.625 clk = ~clk;

  int missed = 0;
  int tried = 0;

  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic quiet();
    spn_pt_valid = 0; spn_id_valid = 0; spn_pair_valid = 0; spn_pair_credit = 0; spn_rq_valid = 0;
    spn_rs_valid = 0; east_rq_valid = 0; east_rs_valid = 0; east_rs_last = 0; east_rs_credit = 0;
    west_rq_valid = 0; west_rs_valid = 0; west_rs_last = 0; west_rs_credit = 0; west_lab_valid = 0;
    spn_id_credit = 0;
  endtask

  task automatic restart();
    quiet();
    spn_phase = IDLE; spn_done = 0; spn_sweeps = 0; spn_east_active = 0;
    east_edge_occ = 0; east_link = 0; west_edge_occ = 0; west_edge_cnt = 0;
    u_monitor.rule_count.delete();
    rst_n = 0;
    tick(2);
    rst_n = 1;
    tick(1);
  endtask

  task automatic enter(bit [2:0] phase);
    quiet();
    spn_phase = phase;
    tick(6);
  endtask

  // points of column-0 cells, each point's x its slot, so the data is known
  task automatic ingest(int points, int row = 0);
    enter(INGEST);
    for (int k = 0; k < points; k++) begin
      spn_pt_valid = 1; spn_pt_cell = {row[5:0], 4'd0}; spn_pt_x = k[15:0]; spn_pt_y = 0; spn_pt_z = 0;
      tick(1);
    end
    spn_pt_valid = 0;
    west_edge_occ[row] = (points != 0);
    west_edge_cnt[2*row +: 2] = (points > 3) ? 2'd3 : points[1:0];
  endtask

  task automatic pulse_id(int count);
    spn_id_valid = 1; spn_id_count = count[2:0]; tick(1); spn_id_valid = 0;
  endtask

  task automatic pulse_pair(bit [11:0] a, bit [11:0] b);
    spn_pair_valid = 1; spn_pair_a = a; spn_pair_b = b; tick(1); spn_pair_valid = 0;
  endtask

  task automatic pulse_query(bit [11:0] label);
    spn_rq_valid = 1; spn_rq_label = label; tick(1); spn_rq_valid = 0;
  endtask

  task automatic pulse_request(int row, bit [10:0] start, int max);
    east_rq_valid = 1; east_rq_row = row[5:0]; east_rq_start = start; east_rq_max = max[2:0]; tick(1); east_rq_valid = 0;
  endtask

  task automatic pulse_serve(int row, int max);
    west_rq_valid = 1; west_rq_row = row[5:0]; west_rq_start = 11'h400; west_rq_max = max[2:0]; tick(1); west_rq_valid = 0;
  endtask

  task automatic pulse_beat(int slot, bit last, bit [10:0] next);
    west_rs_valid = 1; west_rs_data = {32'd0, slot[15:0]}; west_rs_last = last; west_rs_next = next; tick(1);
    west_rs_valid = 0; west_rs_last = 0;
  endtask

  task automatic expect_rule(string rule);
    tried++;
    if (u_monitor.rule_count.exists(rule)) begin
      $display("caught: %s", rule);
    end else begin
      missed++;
      $display("MISSED: %s", rule);
    end
  endtask

  initial begin
    restart();

    // spine
    enter(IDLE); spn_pt_valid = 1; tick(1); expect_rule("point outside INGEST");
    restart(); ingest(4); enter(EGRESS); pulse_id(0); expect_rule("ID count not 1 to 4");
    restart(); ingest(4); enter(PAIRS); pulse_id(1); expect_rule("ID push outside EGRESS");
    restart(); ingest(2); enter(EGRESS); pulse_id(3); expect_rule("ID push after the last slot");
    restart(); ingest(40); enter(EGRESS); repeat (9) pulse_id(4); expect_rule("ID queue overrun");
    restart(); ingest(1); spn_east_active = 1; enter(PAIRS); pulse_pair(12'h000, 12'h010);
    expect_rule("seam pair outside SWEEP and MERGE");
    restart(); ingest(1); enter(SWEEP); pulse_pair(12'h000, 12'h010); expect_rule("seam pair with no east neighbour");
    restart(); ingest(1); spn_east_active = 1; enter(SWEEP); pulse_pair(12'h010, 12'h010);
    expect_rule("seam pair labels not own and east");
    restart(); ingest(1); spn_east_active = 1; enter(SWEEP); pulse_pair(12'h000, 12'h010); pulse_pair(12'h000, 12'h010);
    expect_rule("seam pair repeats one of the last four");
    restart(); ingest(1); spn_east_active = 1; enter(SWEEP);
    for (int k = 0; k < 5; k++) pulse_pair(12'h000, {k[5:0], 6'h10});
    expect_rule("seam pair queue overrun");
    restart(); ingest(1); enter(SWEEP); pulse_query(12'h000); expect_rule("root query outside MERGE and IDFILL");
    restart(); ingest(1); enter(MERGE); pulse_query(12'h010); expect_rule("root query for another stripe's label");
    restart(); ingest(1); enter(MERGE); repeat (5) pulse_query(12'h000); expect_rule("more than four root queries outstanding");
    restart(); ingest(1); enter(IDFILL); spn_rs_valid = 1; tick(1); expect_rule("root answer with no query outstanding");

    // east edge
    restart(); ingest(1); spn_east_active = 1; east_edge_occ = 64'd1; enter(SWEEP); pulse_request(0, 11'h400, 0);
    expect_rule("list request outside PAIRS");
    restart(); ingest(1); east_edge_occ = 64'd1; enter(PAIRS); pulse_request(0, 11'h400, 0);
    expect_rule("list request to an inactive neighbour");
    restart(); ingest(1); spn_east_active = 1; enter(PAIRS); pulse_request(0, 11'h400, 0);
    expect_rule("list request for an empty cell");
    restart(); ingest(1); spn_east_active = 1; east_edge_occ = 64'd1; enter(PAIRS); pulse_request(0, 11'h401, 0);
    expect_rule("list request start malformed");
    restart(); ingest(1); spn_east_active = 1; east_edge_occ = 64'd1; enter(PAIRS); pulse_request(0, 11'h400, 5);
    expect_rule("list request count above 4");
    restart(); ingest(1); spn_east_active = 1; east_edge_occ = 64'd1; enter(PAIRS); repeat (5) pulse_request(0, 11'h400, 0);
    expect_rule("more than four list requests a lane outstanding");
    restart(); ingest(1); enter(PAIRS); east_rs_valid = 1; tick(1); expect_rule("list beat with no request open");
    restart(); ingest(1); enter(PAIRS); east_rs_credit = 1; tick(1); expect_rule("list credit for no beat");

    // west edge
    restart(); ingest(1); enter(PAIRS); pulse_serve(0, 6); expect_rule("served request count above 4");
    restart(); ingest(1); enter(PAIRS); repeat (9) pulse_serve(0, 0); expect_rule("more than eight list requests queued");
    restart(); ingest(12); enter(PAIRS); pulse_serve(0, 0);
    for (int k = 11; k > 2; k--) pulse_beat(k, 0, 11'h400);
    expect_rule("list beats beyond the receive buffer");
    restart(); ingest(1); enter(PAIRS); pulse_beat(0, 1, 11'h400); expect_rule("list beat with no request queued");
    restart(); ingest(2); enter(PAIRS); pulse_serve(0, 0); pulse_beat(0, 0, 11'h400); expect_rule("list beat not the list's point");
    restart(); ingest(1); enter(PAIRS); pulse_serve(0, 0); pulse_beat(0, 0, 11'h400); pulse_beat(0, 1, 11'h400);
    expect_rule("list beat after the end without an end mark");
    expect_rule("list beat beyond the list");
    restart(); ingest(2); enter(PAIRS); pulse_serve(0, 0); pulse_beat(1, 1, 11'h000); expect_rule("list end mark early");
    restart(); ingest(1); enter(PAIRS); pulse_serve(0, 0); pulse_beat(0, 1, 11'h000); expect_rule("list end without the end flag");
    restart(); ingest(2); enter(PAIRS); pulse_serve(0, 1); pulse_beat(1, 1, 11'h001 + 11'h001); expect_rule("list resume slot wrong");

    // edge state and labels
    restart(); ingest(1); west_edge_occ = 64'd3; enter(PAIRS); expect_rule("edge state not the column-0 cells after INGEST");
    restart(); ingest(1); east_link = 64'd1; enter(SWEEP); expect_rule("seam link to an empty cell");
    restart(); ingest(1, 1); enter(PAIRS); west_lab_valid = 1; west_lab_row = 1; west_lab_label = 10'h000; tick(1);
    expect_rule("edge label outside SWEEP");
    restart(); ingest(1, 1); enter(SWEEP); west_lab_valid = 1; west_lab_row = 2; west_lab_label = 10'h000; tick(1);
    expect_rule("edge label of an empty cell");
    restart(); ingest(1, 1); enter(SWEEP); west_lab_valid = 1; west_lab_row = 1; west_lab_label = 10'h010; tick(1);
    expect_rule("edge label not below the last one");

    // after the clear
    restart(); enter(IDLE); spn_pair_valid = 1; tick(1); expect_rule("port valid after the clear");
    restart(); enter(IDLE); west_edge_occ = 64'd1; tick(1); expect_rule("edge state after the clear");

    // phase done
    restart(); ingest(1); enter(PAIRS); spn_done = 1; tick(1); spn_done = 0; tick(1); expect_rule("phase done fell within its phase");
    restart(); ingest(1); spn_east_active = 1; east_edge_occ = 64'd1; enter(PAIRS); spn_done = 1; tick(1);
    pulse_request(0, 11'h400, 0); expect_rule("list request after PAIRS done");
    restart(); ingest(1); spn_east_active = 1; east_edge_occ = 64'd1; enter(PAIRS); pulse_request(0, 11'h400, 0);
    enter(MERGE); east_rs_valid = 1; tick(1); expect_rule("list beat after PAIRS");
    restart(); ingest(1); spn_east_active = 1; enter(MERGE); spn_done = 1; pulse_pair(12'h000, 12'h010);
    expect_rule("seam pair with MERGE done");
    restart(); ingest(1); spn_east_active = 1; enter(SWEEP); pulse_pair(12'h000, 12'h010); enter(MERGE); spn_done = 1; tick(1);
    spn_phase = IDFILL; tick(1); expect_rule("IDFILL began with seam pair credits out");
    restart(); ingest(1); enter(MERGE); pulse_query(12'h000); enter(IDFILL); spn_done = 1; tick(1);
    expect_rule("IDFILL done with root queries unanswered");
    restart(); ingest(3); enter(EGRESS); pulse_id(2); spn_done = 1; tick(1);
    expect_rule("EGRESS done with the IDs pushed not one for each point");
    restart(); ingest(1); spn_sweeps = 0; enter(MERGE); expect_rule("no sweep counted in an active stripe");
    restart(); ingest(1); spn_sweeps = 2; enter(MERGE); spn_sweeps = 3; tick(1); expect_rule("sweep count changed after SWEEP");

    if (missed == 0)
      $display("SELF TEST PASS: %0d rules, each seen failing on its bad input", tried);
    else
      $display("SELF TEST FAIL: %0d of %0d rules not seen failing", missed, tried);
    $finish;
  end
endmodule
