`timescale 1ns/1ps

// bad input for the power measurement: the root clock gate of stripe 1 is
// held open through the idle window, so that window must fail its target
module power_gate_open;

  string window;
  real start_ns;

  initial begin
    if (!$value$plusargs("power_window=%s", window) || !$value$plusargs("power_start_ns=%f", start_ns)) begin
      $fatal(1, "power gate open: +power_window=NAME and +power_start_ns=N are needed");
    end
    if (window == "idle") begin
      #(start_ns);
      force clu_tb.dut.\u_clocks.u_stripe_gate1.u_cell .ENA = 1'b1;
      $display("power gate open: stripe 1 root gate forced open at %0.3f ns", $realtime);
    end
  end

endmodule
