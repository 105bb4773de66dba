Whole sign-off of the top
=========================

``signoff run signoff/clu_top.toml --record`` on the top built at 02:50 from
commit 75ea091 (tables at the west end, the final stripe's views and GDS), on
ten threads, 29 minutes, most of it in DRC. It ended SIGNOFF FAIL, on pending
rows with nothing under them (removed since) and on these items::

  PASS  lock, size, design, electrical, clocks, routing
  (pending rows only) placement, grid, crossings, parasitics, corners,
    exceptions, constrained, sdc, macros, power, lvs
  OPEN  structure  constant_output: s_axil_bresp, s_axil_rresp;
                   unread_input: s_axil_araddr[1:0], s_axil_awaddr[1:0],
                   s_axis_tdata[63:48]
  OPEN  slack      hold/shift/FF and hold/capture/FF -0.004432 ns,
                   u_clocks.div_q to u_regs.rdata_q[8]/SI, 1 endpoint
  OPEN  equiv      32 of 2146 macro inputs differ: u_stripe*/scan_in[*]
  OPEN  rtl        the same 32 macro inputs
  OPEN  ir         drop/VDD 8.8663 % (at most 1.7) at u_stripe3
                   drop/VSS 6.2597 % (at most 1.7) at u_eqtab.u_table0.u_macro
  OPEN  bench, gatesim, coverage, mutants (the tile-time runs, as at the stripe)
  OPEN  drc        rule/M4.W.3: 719 markers, first at (273.36, 146.69) in clu_top
  OPEN  levels     build/signoff/clu_stripe/report.json says OPEN
  OPEN  goals      no figure bench_tile_cycles from the failing workload run
  figures: synth_cells=13346 die_area_um2=1.2069e+05 cell_area_um2=4180
    power_mw=151.62 setup_slack_ns=0.053457 hold_slack_ns=-0.004432

The M4 width markers lie over stripe 1 near its north edge, where the stream
buses leave the top's north pins, and were not examined further. Structure,
equivalence and the RTL check open only on things that are
right by design: every register transfer answers OKAY, the byte offset of a
word-aligned map and the point's unused intensity are not read, and the
stripes' scan inputs are tied low in the synthesized netlist until the chains
are stitched. They are now listed with their reasons under ``[[allow]]`` and
``[[inserted]]``, and have not been run again.

The drop is the top's real open problem. Its feed points stopped at x = 725
and 700 um while the die grew to 792.6 um when the tables moved west; they now
cover the whole die. The worst VSS point sits on table 0 at the west edge,
40 um from the nearest VSS bump of the old list, and the worst VDD point inside
stripe 3. Neither the grid over stripe 3 nor the tables' connections (the flow
warns of 109 M5 straps over table edges that get no M4 via) were examined.

The hold miss is one scan hop out of the early-clocked lite divider, seen only
in the test modes, which the flow does not repair. The scripted ECO stage
``make eco-top`` takes the routed top, locks every placed cell, adds one
HB4xp67 delay cell on the scan input of ``u_regs.rdata_q[8]``, reroutes the
two touched nets incrementally (no router violation) and streams the merged
GDS as ``7_eco.gds``. In the layout tool's own timing with the shift
constraints at the fast corner the hop went from +1.4 ps to +43.7 ps (it
already carried nine hold buffers; sign-off read -4.4 ps before), with setup
on it at +9,666 ps in the test modes and +905 ps functional. Sign-off now
reads the ECO's files. A run with ``--only slack,routing,drc`` on them passed
slack (the hop at +37.2 ps in shift and capture at the fast corner, the worst
test-mode hold +1.9 ps elsewhere, setup unchanged) and routing; its DRC had
not finished when the session ended.

Flat timing of this top with its four stripes (``make flat-timing``) passes:
setup +45.0 ps and hold +10.2 ps at the slow corner, setup +318.5 ps and hold
+0.5 ps at the fast corner. ``make scan-sim-top`` passes all sixteen chains
(36,719 flops).
