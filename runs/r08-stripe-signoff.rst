Whole sign-off of the stripe
============================

Two whole runs of ``signoff run signoff/clu_stripe.toml`` on the stripe built
from the frozen RTL, 16 and 17 minutes on eight threads.

The first run failed ``structure`` (a driver fight on ``scan_out[0]``) and
``equiv`` and ``rtl`` (register ``g_lane[0].u_lane.s2_ll[2][1]`` differing
from the synthesized netlist and the RTL). Synthesis had shared the tie cell of
``scan_out[0]`` with that register's constant input. The chain stitch moved
the port to its chain but left the tie's net under the port's name, so the
netlist that sign-off writes joined the register input to the chain's output.
The stitch now renames a surviving tie net, and the second run passed all
three.

Second run (commit 27eaec6), the lines that are not passes::

  OPEN  coverage     1 of 2 items passed     (the three tile-time runs fail)
  OPEN  bench       12 of 15 items passed    (workload, seams, seam_budget)
  OPEN  mutants      0 of 1 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 1.6393 % (at most 0.7), 11.5 mV at g_label[2].u_label.u_macro
          fail drop/VSS: 1.5617 % (at most 0.7), 10.9 mV at g_label[1].u_label.u_macro
  OPEN  gatesim     18 of 24 items passed    (the same three runs, both netlists)
  figures: synth_cells=31902 core_area_um2=19665 cell_area_um2=6178.4
    power_mw=60.021 setup_slack_ns=0.083474 hold_slack_ns=0.00661

Placement, grid, LVS, parasitics, corners, electrical, slack, crossings,
routing, exceptions, constrained, clocks, SDC, macros, power and DRC passed,
and structure, equivalence and the RTL check passed after the fix. The
figures were recorded in ``runs/signoff.csv``.

Power and drop ran the workload with ``+activity``, which makes its
tile-time miss a note, because sign-off needs a workload run that passes for
its activity. The SRAMs count at full enable (31 mW of the 60 mW), the
specification's upper bound, so the drop is an estimate. The mutant step's
own reading of the RTL fails every run (IDs of 0000 and stalled tiles) where
the RTL and both netlists pass; the cause was not found, and a scratch read of
the RTL with ``proc`` and ``flatten`` passed the case tiles.
