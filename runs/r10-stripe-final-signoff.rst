Whole sign-off of the final stripe
==================================

``signoff run signoff/clu_stripe.toml --record`` on the stripe with the
macro straps of r09 (commit 1836679), 22 min 27 s on eight threads::

  SIGNOFF OPEN clu_stripe (not signed off): 23 passed; open: bench, coverage,
    mutants, gatesim
  figures: synth_cells=31902 die_area_um2=20288 core_area_um2=19665
    cell_area_um2=6167.9 wire_length_um=3.6621e+05 power_mw=33.335
    setup_slack_ns=0.079669 hold_slack_ns=0.012081

Every layout, deck, timing, logic and power check passed: placement, macros,
grid, routing, power, static drop (0.446% VDD, 0.459% VSS), DRC, LVS,
corners, parasitics, slack, clocks, electrical, SDC, constrained, exceptions,
size, equivalence, the RTL check, structure and crossings. The open items
are the three tile-time runs of the bench, the same three runs on both
netlists in gatesim (every other run passes from all four starts), and
coverage and mutants, which need every run to pass. The figures are in
``runs/signoff.csv``.
