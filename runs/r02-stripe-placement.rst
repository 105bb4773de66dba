First placement of the stripe
=============================

``make place-stripe`` at ``LANES`` = 2 on the working tree before the first
RTL commit: synthesis, floorplan with the outline derived from the netlist,
scan swap, macro stacks, grid, global placement, chain stitching, repair and
legalization, on four threads in about 40 s.

The outline came out at 173.0 x 115.3 um (1.50:1), not the 150 x 100 um of
the plan, because the netlist holds 32,543 cells against the estimated
24,000. Utilization (cells, taps and macros over the core) is 54.91%.

Timing at the slow corner with placement parasitics and ideal clocks met
setup with 34.3 ps to spare and hold with 17.9 ps. No SLVT cell was used.

The pin placer of the stock flow moved the pins again during placement,
because they were only marked as placed; they are now fixed after the
floorplan. Blockages over the channels between the macro stacks covered tap
cells and broke detailed placement, so they were removed.

Not run: clock tree, routing, timing with propagated clocks.
