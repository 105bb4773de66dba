module stripe_ctrl (
  input  wire       clk,
  input  wire       rst_n,

  input  wire [2:0] phase_in,
  input  wire       ingest_busy,
  input  wire       pairs_done,
  input  wire       sweep_done,
  input  wire       merge_done,
  input  wire       idfill_done,
  input  wire       egress_done,

  output reg  [2:0] phase,
  output wire       pairs_start,
  output wire       sweep_start,
  output wire       merge_start,
  output wire       idfill_start,
  output wire       egress_start,
  output wire       clear,
  output reg        done,
  output wire       pending_start
);

  localparam [2:0] PHASE_IDLE   = 3'd0;
  localparam [2:0] PHASE_INGEST = 3'd1;
  localparam [2:0] PHASE_PAIRS  = 3'd2;
  localparam [2:0] PHASE_SWEEP  = 3'd3;
  localparam [2:0] PHASE_MERGE  = 3'd4;
  localparam [2:0] PHASE_IDFILL = 3'd5;
  localparam [2:0] PHASE_EGRESS = 3'd6;
  localparam [2:0] PHASE_CLEAR  = 3'd7;

  reg       pending;
  reg [2:0] settle;
  wire      change = (phase_in != phase);

  // a start waits for the ingest pipeline, so no unit reads a row or bank still being written
  wire start = pending & ~ingest_busy & (settle == 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      pending <= 1'b0;
    end else if (change) begin
      phase <= phase_in;
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // the pair test starts once the neighbours' last edge updates have crossed both port registers
  always @(posedge clk) begin
    if (!rst_n)
      settle <= 3'd0;
    else if (change)
      settle <= (phase_in == PHASE_PAIRS) ? 3'd5 : 3'd0;
    else if (settle != 3'd0)
      settle <= settle - 3'd1;
  end

  assign pending_start = pending;

  assign pairs_start = start & (phase == PHASE_PAIRS);
  assign sweep_start = start & (phase == PHASE_SWEEP);
  assign merge_start = start & (phase == PHASE_MERGE);
  assign idfill_start = start & (phase == PHASE_IDFILL);
  assign egress_start = start & (phase == PHASE_EGRESS);
  assign clear = start & (phase == PHASE_CLEAR);

  // phase done
  reg phase_done;

  always @(*) begin
    case (phase)
      PHASE_INGEST: phase_done = ~ingest_busy;
      PHASE_PAIRS:  phase_done = pairs_done;
      PHASE_SWEEP:  phase_done = sweep_done;
      PHASE_MERGE:  phase_done = merge_done;
      PHASE_IDFILL: phase_done = idfill_done;
      PHASE_EGRESS: phase_done = egress_done;
      default:      phase_done = 1'b1;
    endcase
  end

  // unit done flags are stale until the cycle after their start
  always @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= ~change & ~pending & phase_done;
  end

endmodule
