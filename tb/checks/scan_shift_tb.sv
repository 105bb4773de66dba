`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;

  localparam realtime PERIOD = 10ns;
  localparam int      MAX_FLOPS = 262144;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // design under test in shift mode
  // every other input is left open, so a chain that depends on functional
  // logic shows as unknown
  `SCAN_DUT dut (
    .clk       (clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // expected chain lengths
  // the flops are shared out evenly in chain order unless +length_K=N names
  // a chain's length
  int flops;
  int expected [CHAINS];
  int longest;

  initial begin
    if (!$value$plusargs("scan_flops=%d", flops)) begin
      $fatal(1, "scan shift: +scan_flops=N is missing");
    end
    if (flops < CHAINS || flops > MAX_FLOPS) begin
      $fatal(1, "scan shift: %0d scan flops for %0d chains", flops, CHAINS);
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      int length;
      expected[k] = ((k + 1) * flops) / CHAINS - (k * flops) / CHAINS;
      name = $sformatf("length_%0d=%%d", k);
      if ($value$plusargs(name, length)) begin
        expected[k] = length;
      end
      if (expected[k] > longest) begin
        longest = expected[k];
      end
    end
  end

  // pattern and response
  // each chain gets its own pseudo-random sequence; input t is set after
  // edge t and output t is read after edge t, so a chain of n flops gives
  // back input t - n, inverted when n is odd because the scan flop has only
  // an inverting output
  logic [CHAINS-1:0] sent     [];
  logic [CHAINS-1:0] received [];
  logic [31:0]       lfsr     [CHAINS];
  int                cycles;

  function automatic logic next_bit(int k);
    lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
    return lfsr[k][0];
  endfunction

  initial begin
    int errors;
    int unknown;

    #1;
    cycles = 3 * longest + 64;
    sent = new[cycles];
    received = new[cycles];
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      received[t] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        sent[t][k] = next_bit(k);
      end
      scan_in = sent[t];
    end

    // chain by chain
    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int first_error;
      int measured;
      int measured_inversion;
      first_error = -1;
      unknown = 0;
      for (int t = expected[k]; t < cycles; t++) begin
        logic want;
        want = sent[t - expected[k]][k] ^ expected[k][0];
        if ($isunknown(received[t][k])) begin
          unknown++;
        end
        if (received[t][k] !== want && first_error < 0) begin
          first_error = t;
        end
      end
      if (first_error < 0) begin
        $display("scan shift: chain %0d passes, %0d flops, %s", k, expected[k],
                 expected[k][0] ? "inverting" : "not inverting");
        continue;
      end
      errors++;
      find_length(k, measured, measured_inversion);
      $display("scan shift: chain %0d FAILS, %0d flops expected, first wrong output at shift cycle %0d, %0d unknown outputs",
               k, expected[k], first_error, unknown);
      if (measured > 0) begin
        $display("scan shift: chain %0d behaves as %0d flops, %s", k, measured,
                 measured_inversion ? "inverting" : "not inverting");
      end else begin
        $display("scan shift: chain %0d matches no length up to %0d (stuck, broken or unknown)", k, 2 * longest);
      end
    end

    if (errors > 0) begin
      $error("scan shift: %0d of %0d chains fail", errors, CHAINS);
      $finish;
    end
    $display("scan shift: all %0d chains pass, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    $finish;
  end

  // the delay and inversion that explain the chain's output, for the report
  task automatic find_length(input int k, output int length, output int inversion);
    length = 0;
    inversion = 0;
    for (int delay = 1; delay <= 2 * longest && delay < cycles; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match;
        match = 1'b1;
        for (int t = delay; t < cycles; t++) begin
          if (received[t][k] !== (sent[t - delay][k] ^ invert[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          length = delay;
          inversion = invert;
          return;
        end
      end
    end
  endtask

endmodule
