`timescale 1ns/1ps

// measurement only: it reads names inside the stripe, so it runs on the RTL alone
module lane_probe (
  input wire       clk,
  input wire [2:0] phase,
  input wire [1:0] stripe,
  input wire       issue,
  input wire       done,
  input wire [3:0] lane_request,
  input wire [3:0] lane_grant,
  input wire       seam_request,
  input wire       seam_grant
);
  localparam [2:0] PAIRS = 3'd2;
  localparam [2:0] CLEAR = 3'd7;

  longint cycle = 0;
  longint tile = 0;
  longint start, first, last, issued, idle, done_at, refused;
  reg [2:0] last_phase = 3'd0;

  task automatic clear_counts();
    start = -1; first = -1; last = -1; issued = 0; idle = 0; done_at = -1; refused = 0;
  endtask

  initial clear_counts();

  always @(posedge clk) begin
    cycle++;
    if (phase != last_phase) begin
      if (phase == CLEAR) begin
        if (issued > 0)
          $display("LANE tile %0d stripe %0d: first pair %0d, last pair %0d, done %0d cycles into PAIRS; %0d pairs issued, %0d cycles without a pair, %0d lane or seam bank requests refused",
                   tile, stripe, first - start, last - start, done_at - start, issued, idle, refused);
        tile++;
        clear_counts();
      end
      last_phase = phase;
    end

    if (phase == PAIRS) begin
      if (start < 0)
        start = cycle;
      if (issue) begin
        if (first < 0)
          first = cycle;
        last = cycle;
        issued++;
      end else begin
        idle++;
      end
      if (done && done_at < 0)
        done_at = cycle;
      refused += $countones(lane_request & ~lane_grant) + (seam_request & ~seam_grant);
    end
  end
endmodule

bind clu_stripe lane_probe u_lane_probe (
  .clk          (clk),
  .phase        (phase),
  .stripe       (spn_stripe_id),
  .issue        (g_lane[0].u_lane.issue),
  .done         (u_pairs.done),
  .lane_request (lane_bank_req),
  .lane_grant   (lane_bank_gnt),
  .seam_request (seam_bank_req),
  .seam_grant   (seam_bank_gnt)
);
