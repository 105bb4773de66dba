`timescale 1ns/1ps

// ends a power run at the close of its window, beside clu_tb
module power_window;

  real stop_ns;

  initial begin
    if (!$value$plusargs("power_stop_ns=%f", stop_ns)) begin
      $fatal(1, "power window: +power_stop_ns=N is missing");
    end
    #(stop_ns);
    $display("power window: stopped at %0.3f ns", $realtime);
    $finish;
  end

endmodule
