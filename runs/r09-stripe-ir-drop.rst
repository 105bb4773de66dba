Static IR drop of the stripe
============================

The whole sign-off of r08 failed only on static drop: 1.64% on VDD and 1.56%
on VSS against the stripe's 0.7%, worst at the label register files on the
west edge. Two things were wrong. The SRAMs were counted at full enable, and
the register files were fed through too little of the grid.

The enable rates were measured over the full-load window of the RTL workload
run (``tools/enable_rates.sh``, 36,516 cycles from 71 to 46,081 ns). The
busiest instance of each kind in the four stripes is enabled in 18.20% of
cycles (register files), 15.23% (banks) and 7.03% (count/base), so the
specification's 3, 4 and 6 mW become 0.55, 0.61 and 0.43 mW per instance.
Sign-off adds these to the macros' own Liberty power, which is 24.7 mW of the
new total. Power and drop rest on these figures and are estimates.

A register file's supply is 18 M4 rails across its 8.36 um width, and the core
M5 straps on a 5.4 um pitch crossed it once or twice. Its current ran along up
to 8 um of thin rail and through a single row of V4 cuts. With the scaled
power alone the drop would still have been 1.10%. Each macro now has M5 straps
of its own, tied to its M4 rails and to the M6 straps above: 0.216 um on a
1.62 um pitch over the register files, and 0.12 um on a 2.16 um pitch over the
other memories. The M6 straps and the bands kept for the top are unchanged.

Sign-off with ``--only power,ir,grid,routing,slack``::

  PASS  grid         7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        3 of 3 items passed
  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row clu_stripe:ir: remove the row
  drop/VDD 0.44586 % (at most 0.7), 3.12 mV at clkbuf_leaf_88_clk (159.57, 49.95)
  drop/VSS 0.45943 % (at most 0.7), 3.22 mV at g_label[2].u_label.u_macro (21.244, 45.12)

=====================  ========  ========  ==========  ===========  ==========
run                    VDD       VSS       power mW    setup SS ps  hold FF ps
=====================  ========  ========  ==========  ===========  ==========
r08, full enable       1.64%     1.56%     60.0        +83.5        +6.6
r09, rates and grid    0.446%    0.459%    33.3        +79.7        +12.1
=====================  ========  ========  ==========  ===========  ==========

The router's checker found no violation, and global routing ended 836 gcell
edges over the adjusted capacity, all with free tracks (tightest 118%, 1.5% of
the die above 100%). DRC, LVS and the other checks were not run on this
layout. The rates come from the RTL run, whose window ends 365 ns later than
the routed netlist's, and were not recounted on the netlist.
