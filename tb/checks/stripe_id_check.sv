`timescale 1ns/1ps

// Bound to the stripe's ports, which the stripe's netlists keep. The top's
// mutant step flattens the stripes into the top, so nothing is bound there.
module stripe_id_check (
  input wire       clk,
  input wire       rst_n,
  input wire [2:0] phase,
  input wire       point_valid,
  input wire       id_valid,
  input wire [2:0] id_count,
  input wire [2:0] id_credit
);

  localparam [2:0] EGRESS = 3'd6;
  localparam [2:0] CLEAR = 3'd7;
  localparam int CREDITS = 32;

  int points = 0;
  int ids = 0;
  int queued = 0;
  bit short_seen = 1'b0;
  bit in_egress = 1'b0;
  bit armed = 1'b0;

  // The stripe's rst_n port comes from the top's synchronizer and is random
  // until the core reset has passed it, so the check starts only then.
  always @(posedge clk) begin
    if (rst_n === 1'b0 && clu_tb.u_tile_activity.in_reset)
      armed = 1'b1;
    if (rst_n !== 1'b1) begin
      points = 0;
      ids = 0;
      queued = 0;
      short_seen = 1'b0;
      in_egress = 1'b0;
    end else if (armed) begin
      if (point_valid === 1'b1)
        points++;
      if (!$isunknown(id_credit))
        queued -= int'(id_credit);
      // id transfers
      if (id_valid === 1'b1) begin
        if (phase !== EGRESS)
          clu_tb.fail_rule($sformatf("%m: IDs sent outside EGRESS"));
        if (id_count == 3'd0 || id_count > 3'd4 || $isunknown(id_count))
          clu_tb.fail_rule($sformatf("%m: ID transfer of none or more than four IDs"));
        else if (short_seen)
          clu_tb.fail_rule($sformatf("%m: ID transfer after a short one"));
        if (id_count != 3'd4)
          short_seen = 1'b1;
        ids += int'(id_count);
        queued += int'(id_count);
        if (queued > CREDITS)
          clu_tb.fail_rule($sformatf("%m: more IDs sent than the top's queue had credits for"));
      end
      // one ID for each point stored
      if (phase === EGRESS)
        in_egress = 1'b1;
      if (phase === CLEAR && in_egress) begin
        if (ids != points)
          clu_tb.fail($sformatf("%m: %0d IDs returned for %0d points stored", ids, points));
        points = 0;
        ids = 0;
        queued = 0;
        short_seen = 1'b0;
        in_egress = 1'b0;
      end
    end
  end

endmodule

bind clu_stripe stripe_id_check u_id_check (
  .clk(clk),
  .rst_n(rst_n),
  .phase(spn_phase),
  .point_valid(spn_pt_valid),
  .id_valid(spn_id_valid),
  .id_count(spn_id_count),
  .id_credit(spn_id_credit)
);
