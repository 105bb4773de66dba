===============================
Ghaghara-CLU integration notes
===============================

``clu_top`` is delivered as a hard block of 944.676 x 178.200 um in ASAP7. It
holds four placed copies of the partition ``clu_stripe`` (213.732 x
142.560 um each) in a row along its north edge, 9.756 um apart, the spine
logic in the 33.48 um band along its south edge and the two
equivalence-table SRAMs at its west end, each followed by a gap of
11.792 um. The block is clocked by one input, ``clk`` (800 MHz), and forwards
the divided register clock on its ``lite_clk`` output. The point and result
streams enter and leave on the north edge on M7, every other signal pin lies
on the south edge on M3, and the supplies are M9 straps fed by bumps on a
50 um pitch. The function is specified in *Ghaghara-CLU specification* and the
ports and registers in *Ghaghara-CLU interface*. This document gives what the
SoC needs to place, time, test and feed the block.

Each figure names the run that made it. Run r28 is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``626ee0e``. It built
both levels to GDS and the top's ECO from the RTL frozen at ``4991a49``, ran
the whole sign-off of both levels and then the project's own checks. These
are the final layouts, and pins, outline, scan stitching and the ECO come
from its layout build. A figure marked "earlier layout" comes from a run
recorded in ``runs/`` on layouts built before the final RTL, and was not
measured on the final layouts.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - pins
     - edge
     - layer
     - placement
   * - ``s_axis_*`` (67)
     - north
     - M7
     - x = 282.9 to 388.4 um, the west half of stripe 1
   * - ``m_axis_*`` (67)
     - north
     - M7
     - x = 613.3 to 718.8 um, the east half of stripe 2
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - M3
     - x = 470.8 to 473.8 um, at the centre of the core
   * - ``s_axil_*`` (99), ``lite_clk``, ``irq``
     - south
     - M3
     - x = 49.2 to 99.2 um, east of the table SRAMs (which end at 46.96 um)
   * - ``scan_in[c]``, ``scan_out[c]``
     - south
     - M3
     - chain c = 4s+m as a pair 0.504 um apart, under quarter m of stripe s
       for stripes 1 to 3, and for stripe 0 at x = 122.6, 165.4, 208.1 and
       250.9 um, east of the register interface
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - vertical 2 um straps in groups of three, one group a rail every 50 um

Each signal pin reaches 300 nm into the die, 32 nm wide on M7 and 18 nm on
M3. The stream pins stand at least 0.136 um clear of the M7 supply straps.
Pin positions are the pin centres in the final DEF of r34.

Ports and budgets
=================

The budgets are the external delays of the block's constraints, which the
SoC's logic outside the pin may use. They count from the mean clock arrival
at the block's registers. Each input is assumed to be driven by a
``BUFx2_ASAP7_75t_L`` and each output to see 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - ports
     - clock
     - input delay (max)
     - output delay (max)
     - min delay
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 550 ps
     - 550 ps
     - 0
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 550 ps
     - 550 ps
     - 0
   * - ``s_axil_*``, ``irq``
     - ``lite_clk_fwd``
     - 1,100 ps
     - 1,100 ps
     - 0
   * - every port in shift and capture
     - ``clk`` at 10 ns
     - 4,000 ps
     - 4,000 ps
     - 0

The AXI4-Lite ports are timed against ``lite_clk`` at the block's output pin
(``lite_clk_fwd``), so the SoC clocks its register master from that pin and
not from ``clk``. The handshake outputs ``s_axil_awready``,
``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
and ``irq`` have a two-cycle setup path from their enable register
(``u_clocks.lite_edges[1]``) with the hold check on the launching edge,
because that register changes only at a ``clk`` edge that is also a rising
``lite_clk`` edge. The testbench fails any run in which one of these outputs
changes one ``clk`` period before a rising ``lite_clk`` edge.

With these budgets both levels meet timing in r28. The top's sign-off times
the stripes on their timing models, and flat timing (``make flat-timing``)
times the top with the four routed stripes in place of the models, on both
levels' sign-off netlists and extraction.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - worst slack
     - setup, slow
     - hold, fast
     - run
   * - stripe, its own sign-off
     - +47.9 ps
     - +10.6 ps
     - r28
   * - top sign-off, func
     - +25.3 ps
     - +10.2 ps
     - r28
   * - top sign-off, shift and capture
     - +4,705.7 ps
     - +10.2 ps
     - r28
   * - flat, func
     - +25.3 ps
     - +10.2 ps
     - r28
   * - flat, shift and capture
     - +4,705.7 ps
     - +10.2 ps
     - r28

Every flat session passes with no negative slack. The top's worst setup path
runs from the equivalence-table walker (``u_eqtab.u_walker_a.node_q[4]``) to
the address of a table SRAM, so it rests on the SRAM's typical-only timing
model and is an estimate. The worst hold path is the scan hop into
``u_ingress.origin_y_shadow[5]``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 13 13 26

   * - clock
     - source
     - func
     - shift, capture
     - note
   * - ``clk``
     - input pin
     - 1.25 ns
     - 10 ns
     - setup uncertainty 38 ps, hold 8 ps
   * - ``lite_clk``
     - divide-by-2 register on ``clk``
     - 2.5 ns
     - ``clk``
     - bypassed when ``test_mode`` is 1
   * - ``lite_clk_fwd``
     - ``lite_clk`` on the ``lite_clk`` output pin
     - 2.5 ns
     - ``clk``
     - reference of the AXI4-Lite budgets

A rising ``lite_clk`` edge happens at the ``clk`` edge where the divider flop
goes from 0 to 1. The divider is reset by ``rst_n``, so ``lite_clk`` stops
while ``rst_n`` is low and starts again in a known phase.

On the routed top of r28 the clock reaches the top's registers 288 to 557 ps
after the ``clk`` pin at the slow corner, a skew of 269 ps, by the layout
flow's clock report on the stripes' slow timing model. The SoC's side of each
budget counts from the mean arrival at the top's registers, which the top's
sign-off of r28 reads as 482 ps (slow), 352 ps (typical) and 277 ps (fast).

Resets
======

Both resets are synchronous and active low. Every clock gate is forced open
while either reset is low, so ``clk`` must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - resets the core, all four stripes and the divider, and holds the
       register interface in reset until two ``lite_clk`` cycles after it
       ends. ``s_axis_tready`` rises no later than 12 ``clk`` cycles after
       ``rst_n`` is sampled high, and the AXI4-Lite handshake outputs no later
       than 6 ``lite_clk`` cycles after it.
   * - ``s_axil_aresetn``
     - 4 ``lite_clk`` cycles
     - resets the register interface, CTRL, STATUS.DONE and the
       configuration only. A tile in flight finishes on its shadow copy. The
       handshake outputs rise no later than 3 ``lite_clk`` cycles after it is
       sampled high.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` fall at the first edge that samples
``rst_n`` low, and a tile in flight is abandoned.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - normal operation, ``clk`` at 800 MHz
   * - shift
     - 1
     - 1
     - scan chains shift at 100 MHz on ``clk``, every clock gate open, SRAM
       enables low
   * - capture
     - 1
     - 0
     - scan flops take their functional inputs, ``clk`` at 10 ns

``test_mode`` is a constant in every mode's timing, so it is never timed and
must only change while ``clk`` is stopped or the block is held in
``rst_n``. It moves the register interface
from the divider onto ``clk``, so in shift and capture every flop is clocked
by the rising edge of ``clk``. ``scan_en`` must be held low in func, where it
is not timed. In shift and capture it is timed at 10 ns with the 4,000 ps
budget above, so it may change between any two test clock edges. To enter
shift, stop ``clk`` or let it run at 10 ns, raise ``test_mode``, then raise
``scan_en``. Capture is ``scan_en`` low for one or more ``clk`` cycles at
10 ns. In capture the SRAMs follow the functional logic and can be written
from a scanned-in state, which is harmless because every table word and
every point is rewritten in each tile. After a test the flops hold the last
scan load, so the block needs a core reset of at least 16 cycles, with
``test_mode`` low, before it is used in func.

Scan chains
===========

The block has sixteen chains, stitched by location after placement, with
47,919 scan flops in all (10,684 in each stripe and 5,183 in the top) and no
lockup latch. Chain 4s+m runs from ``scan_in[4s+m]`` through chains 2m and
2m+1 of stripe s and then through one column of the top's own flops to
``scan_out[4s+m]``. In every stripe the even chains hold 1,335 flops and the
odd chains 1,336.

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 18

   * - chain
     - stripe chains
     - top flops
     - flops
   * - 0
     - ``u_stripe0`` 0, 1
     - 323
     - 2,994
   * - 1 to 15
     - ``u_stripe``\ s 2m, 2m+1
     - 324
     - 2,995

The counts come from the stitching reports of both levels in r28. The order
of flops within a chain is that of the final netlist and is not given here.
ASAP7's scan flop has only an inverted output, so a chain with an odd number
of inverting hops returns its pattern inverted. In the scan shift simulation
of the final netlists of r28 (``make scan-sim-top``) every chain passes, and
chain 0 returns its pattern as shifted in while chains 1 to 15 return it
inverted. The longest chain holds 2,995 flops, so a full load takes 2,995
shift cycles.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V typical. Each
rail is fed by 16 um bumps on a 50 um pitch over the whole die, each centred
on a group of three 2 um M9 straps of its rail. The M9 groups of VDD stand at
x = 25 + 50 i um up to 825 um (17 columns) and those of VSS at
x = 50 + 50 i um up to 850 um (17 columns), and each group takes four bumps,
spread evenly over the straps' height (VDD at y = 8.9 to 156.6 um, VSS at
9.1 to 156.4 um). The bump map
stands in the top's sign-off configuration, written from the routed DEF by
``make bump-map``, and both the sign-off's drop analysis and ``make top-ir``
read it there. The drop analysis of r28 fed VDD only up to 775 um and VSS
only up to 750 um, in three rows at y = 25, 75 and 125 um, the map of the
earlier 806.436 um die. Below M9 the two rails take turns in
1.7 um M8 straps every 2.7 um, placed so that each pair of the stripes'
supply pin rows lies between a VDD strap 1.35 um above it and a VSS strap
1.35 um below. M7 has a 0.544 um strap every 5.4 um, VSS and VDD in turn,
across the stripes' M6 supply pins, and two more straps of each rail on a
0.704 um pitch at the middle of each stripe. The stripes' pins join M7
through V6 arrays on a 0.078 um cut pitch.

Static drop is limited to 3.0% of the supply on each rail at 1.25 times
full-load power, from the bump to the cell. It is shared as 0.7% in the
stripe and 1.7% in the top at full load, which is 0.875% and 2.125% at 1.25
times full load. The SoC's package and bump resistance come on top of it.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - drop at full load
     - VDD
     - VSS
     - run
   * - stripe, its own grid from its pins
     - 0.38%
     - 0.50%
     - r28
   * - top at the stripes' pins, sign-off's point load
     - 1.03%
     - 1.54%
     - r28
   * - top at its own instances, sign-off's load
     - 0.28%
     - 0.42%
     - r17 (earlier layout)
   * - top at the stripes' pins, load spread along the pins
     - 0.30%
     - 0.50%
     - r17 (earlier layout)
   * - top at its own instances, load spread
     - 0.32%
     - 0.44%
     - r17 (earlier layout)

The top's worst drop in r28 lies at the supply pins of ``u_stripe0`` on VDD
and of ``u_stripe3`` on VSS, the latter east of the last VSS bump that the
analysis fed. The rows of r17 were not measured again, because ``make top-ir`` and ``make
static-drop`` had not reported in r28 when these notes were written. Adding
the two levels' worst figures of r28 and scaling by 1.25 gives 1.76% on VDD
and 2.54% on VSS through both levels, within the 3.0% limit. That sum is
derived here and is not the output of ``make static-drop``.

Every drop figure rests on the specification's SRAM power figures and is an
estimate. The sign-off command draws each stripe's whole current at the
middle of each of its supply pins, which gives the point-load rows, and the
M7 straps at the stripes' middles stand at those points. ``make top-ir``
spreads each stripe's load along its pins, and ``make static-drop`` adds the
levels and judges both.

Full-load power at the typical corner is 145.61 mW for the whole block by
the top's sign-off power check over the workload tiles, which counts each
stripe with the 34.55 mW of its own sign-off (r28). It rests on the
specification's SRAM power and is an estimate. The power of the
standard cells at each load was last measured over one tile period on the
routed netlists of r15 (r18, earlier layout and RTL). ``make power-loads``
of r28 had not finished when these notes were written:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 18 22

   * - load
     - standard cells
     - of full load
     - target
     - SRAMs (estimate)
   * - full
     - 18.27 mW
     - 100%
     -
     - 17.19 mW
   * - quarter
     - 3.77 mW
     - 20.6%
     - 40% or less
     - 3.91 mW
   * - idle
     - 0.55 mW
     - 3.0%
     - 15% or less
     - 0 mW

In that run 94.8% of the flops sat behind clock gates inferred in synthesis
(target 90% or more), and no SRAM enable was high or unknown in the idle
window. None of the load figures was measured on the final layouts.

Layers
======

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - layer
     - top
     - stripes
   * - M1
     - cell rails
     - cell rails
   * - M2 to M5
     - signals, cell rails on M2 and supply straps on M5
     - signals, cell rails on M2 and supply straps on M5, with 0.12 um
       straps over each label register file
   * - M6
     - signals and supply straps; over a stripe only in its eight bands
     - signals, supply straps and pins, outside eight bands of 5.4 um that
       take 43.2 um, 33.3% of the height (r28)
   * - M7
     - signals, the stream buses over the stripes, supply straps
     - not used
   * - M8, M9
     - supply straps only
     - not used

No layer is left free for SoC wiring over the block. The SoC reaches it only
through its pins and the bumps on M9, and treats the whole outline as a
blockage on M1 to M9.

Views
=====

``make views`` writes the hand-off views into ``build/handoff`` from the
saved databases, with ``views.sha256`` for the views and
``sources.sha256`` for the databases they came from. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content and how it is made
   * - ``clu_top/clu_top.gds``
     - the top's layout after its hold ECO, with the stripes' layout merged
       in (``make eco-top``)
   * - ``clu_top/clu_top_synth.v``
     - the synthesized netlist, before scan (``make synth-top``)
   * - ``clu_top/clu_top.v``
     - the final netlist, with scan stitched and the ECO's delay cells
       (``make eco-top``)
   * - ``clu_top/clu_top_{slow,typical,fast}.spef``
     - the final layout's extraction (``make eco-top``)
   * - ``clu_top/clu_top_{func,shift,capture}.sdc``
     - each mode's constraints, written by ``scripts/write_sdc.tcl`` on the
       final layout
   * - ``clu_stripe/clu_stripe.gds``
     - the stripe's routed layout (``make gds-stripe``)
   * - ``clu_stripe/clu_stripe.lef``
     - the abstract, closed on M1 to M5 and on M6 outside the bands
       (``scripts/write_views.tcl``)
   * - ``clu_stripe/clu_stripe_{slow,typical,fast}.lib``
     - the timing model at each corner, each written in a session with only
       that corner loaded, from the partition sign-off's extraction of that
       corner (``scripts/write_views.tcl``)
   * - ``clu_stripe/clu_stripe.v``
     - the stripe's final netlist (``make route-stripe``)
   * - ``clu_stripe/clu_stripe_{slow,typical,fast}.spef``
     - the layout flow's extraction of the stripe (``make route-stripe``),
       not the sign-off extraction that the timing models come from
   * - ``clu_stripe/clu_stripe_{func,shift,capture}.sdc``
     - each mode's constraints, written by ``scripts/write_sdc.tcl``

The kit's extraction rules hold a single model, so the three SPEF files of a
level are one extraction under three names. The committed constraints set
each budget from the mean clock arrival of the built tree. The written SDC
holds the result, a ``-reference_pin`` on the register nearest that mean at
the slow corner, so it reads in any timer without the sign-off's helper.

The top's ECO puts an ``HB4xp67`` delay cell in front of the scan input of
``u_regs.rdata_q[8]``, which follows the early-clocked divider, and a delay
cell in front of every other scan input that holds less than 10 ps at the
fast corner on the routed parasitics. On the final layout it placed six
``HB2xp67`` cells of the second kind, and the router finished all seven with
no violation (r28).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - scan input
     - hold slack before the ECO
     - cell
   * - ``u_regs.rdata_q[29]``
     - -3.6 ps
     - ``HB2xp67``
   * - ``u_regs.origin_x_q[9]``
     - +0.9 ps
     - ``HB2xp67``
   * - ``u_regs.rdata_q[13]``
     - +2.1 ps
     - ``HB2xp67``
   * - ``u_ingress.thresh_port[3][28]``
     - +2.7 ps
     - ``HB2xp67``
   * - ``u_regs.rdata_q[3]``
     - +3.6 ps
     - ``HB2xp67``
   * - ``u_ingress.port_point[2][15]``
     - +8.7 ps
     - ``HB2xp67``
   * - ``u_regs.rdata_q[8]``
     - +27.8 ps
     - ``HB4xp67``

``make views-check`` times every port of the stripe on its timing model and
on sign-off's netlist and parasitics at each corner, and fails on a
difference over 8 ps. On views written from sign-off's extraction of r22's
stripe it passed at every corner, with the model at most 0.81 ps from the
layout (r25, earlier layout). Its run in r28 had not reported when these
notes were written. The stripe views serve the top's own flow, and r28 built
the top on the views it wrote. No timing model or abstract of ``clu_top``
itself is delivered. ``make views`` is not part of ``make signoff``, so the
hand-off folder of the final layouts was not written in r28.

Known limits and open items
===========================

The design is not signed off. In r28 the whole sign-off runs of both levels
end OPEN, each with 24 checks passed. The only open items are the testbench
run ``budget`` and the checks that rest on it, each listed in
``signoff/pending``:

* Tile time. With one lane the bound of the specification's cycle budget is
  8,524 cycles. The four workload tiles take 8,262 to 8,370 cycles, two
  touching 45-point cells 7,999 cycles and the short-list tile 8,444 cycles,
  all within the bound. Four tiles that meet the budget's conditions miss it,
  so ``budget`` fails with them as listed misses in the testbench of both
  levels (r28):

  .. list-table::
     :header-rows: 1
     :widths: 40 20 40

     * - tile
       - cycles
       - where the time goes
     * - zigzag seams, eight sweeps
       - 8,650
       - a 1,681-pair job holds the scheduler's six-row window
     * - zigzag seams of the lattice cases, eight sweeps
       - 8,726
       - as above
     * - root queries
       - 8,774
       - merge and ID fill, which walk a 900-point list from its head
     * - largest cell
       - 8,870
       - as above

* Netlist simulation. At both levels 22 of 24 runs pass, and ``budget``
  misses the same four tiles on the synthesized and the final netlist (r28).
* Coverage and mutants, which sign-off measures only when every testbench
  run passes, so r28 gives no figure. Outside sign-off, with the tile-time
  checks turned into notes, the stripe's lines and branches reached 100% on
  the RTL with the lane changes (r23). Mutants were caught 27 of 30 drawn and
  18 of 20 control in the stripe, whose bar is 26, and 24 of 30 and 18 of 20
  at the top, two under its bar, on the RTL before the lane changes (r26).
  The top's coverage was last measured in r19, at 100% of lines and branches
  on the RTL before the tile-time changes of r21.
* The top's levels check, open while the stripe's run is OPEN.

Every other sign-off check passes at both levels in r28, drop and DRC among
them. Sign-off checks DRC in a sample of windows (52 of the stripe's 260 and
300 of the top's 1,496 in r28), so DRC outside the drawn windows is not
checked. Markers in the rules that stock blocks break too (23,947 in the
stripe and 193,389 in the top) are not judged. The kit has no LVS deck, so
LVS traces the metal and vias to the cells' pins and extracts no device.

Of the project's own checks in r28, flat timing, the scan shift simulations
of both levels and the unknown-value check pass. The unknown-value check saw
no unknown control output in 634 samples over 649 core cycles.
``make check-floorplan-routed`` stopped with a script error in its
routed-layout part, after its utilization (0.536 against 0.54 +- 0.01),
aspect, macro, pin and routing-layer items had passed, so its remaining items
were not checked and the check failed. The load power, the top's drop with
spread load, the drop through both levels and the views check had not
reported when these notes were written. The drop analysis also fed fewer
bumps than the die holds (see Power).

The SRAMs have one typical-only timing model, so their slacks at the slow and
fast corners are estimates.
