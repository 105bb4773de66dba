===============================
Ghaghara-CLU integration notes
===============================

``clu_top`` is delivered as a hard block of 971.946 x 182.520 um in ASAP7. It
holds four placed copies of the partition ``clu_stripe`` (220.266 x
146.880 um each) in a row along its north edge, 10.134 um apart, the spine
logic in the 34.56 um band along its south edge and the two
equivalence-table SRAMs at its west end, each followed by a gap of
11.792 um. The block is clocked by one input, ``clk`` (800 MHz), and forwards
the divided register clock on its ``lite_clk`` output. The point and result
streams enter and leave on the north edge on M7, every other signal pin lies
on the south edge on M3, and the supplies are M9 straps fed by bumps on a
50 um pitch. The function is specified in *Ghaghara-CLU specification* and the
ports and registers in *Ghaghara-CLU interface*. This document gives what the
SoC needs to place, time, test and feed the block.

Each figure names the run that made it. Run r57 is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``d898afc`` (release
1.2). It built both levels to GDS and ran both whole sign-off runs and the
project's own checks. These are the final layouts, and pins, outline, scan
stitching and the ECO come from its layout build.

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
     - x = 290.8 to 398.6 um, the west half of stripe 1
   * - ``m_axis_*`` (67)
     - north
     - M7
     - x = 631.2 to 739.2 um, the east half of stripe 2
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - M3
     - x = 484.5 to 487.5 um, at the centre of the core
   * - ``s_axil_*`` (99), ``lite_clk``, ``irq``
     - south
     - M3
     - x = 49.2 to 99.2 um, east of the table SRAMs (which end at 46.96 um)
   * - ``scan_in[c]``, ``scan_out[c]``
     - south
     - M3
     - chain c = 4s+m as a pair 0.504 um apart, under quarter m of stripe s
       for stripes 1 to 3, and for stripe 0 east of the register
       interface, from x = 123.4 um
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - vertical 1.76 um straps, three pairs of the two rails under each
       column of the 50 um bump array

Each signal pin reaches 300 nm into the die, 32 nm wide on M7 and 18 nm on
M3. The stream pins stand at least 0.136 um clear of the M7 supply straps.
Pin positions are the pin centres in the final DEF of r57.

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

These budgets are the sign-off constraints', and the hand-off constraints
(``clu_top_{func,shift,capture}.sdc`` under Views) are written from them. The
layout flow's own functional constraints add hold offsets at some ports that
the hand-off does not carry, so that the flow's hold repair lands where
sign-off checks. They are flow settings, not budgets for the SoC:

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - ports
     - flow min delay
     - reason
   * - ``s_axil_*`` inputs
     - -120 ps against ``clk`` (added)
     - in shift and capture the register interface is clocked from ``clk``
       through the lite clock mux, about 100 ps after ``clk``'s mean, and
       the flow times only the functional mode
   * - ``rst_n``, ``scan_in*``
     - -30 ps
     - the flow takes another reference register for ``clk``'s mean than
       sign-off, which put these inputs 20 ps short of hold there
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - -30 ps
     - as above; with the looser offset of the row below the valid register
       missed hold by 13 ps at sign-off
   * - ``s_axis_tdata*``, ``m_axis_tready``
     - +40 ps
     - each ends in a register beside its pin; the flow's reference register
       sits on the table's gated clock branch, whose global-route estimate
       put those registers up to 87 ps short of hold against 13 ps after the
       tree, and the buffers that repair added then cost the data paths 45
       ps of setup at sign-off
   * - ``scan_en``
     - setup cut only
     - the flow leaves scan enable free in the functional mode so that hold
       is repaired on the shift paths; sign-off holds it at 0 there and
       times it in shift and capture

The top's ECO stage then adds hold delay cells by name on the scan inputs,
the register interface, the point stream's input registers and the result
ready's register wherever their hold slack at the slow corner of the routed
layout is below 10 ps. Both levels meet sign-off's own budgets above.

The AXI4-Lite ports are timed against ``lite_clk`` at the block's output pin
(``lite_clk_fwd``), so the SoC clocks its register master from that pin and
not from ``clk``. The outputs ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready`` and ``irq`` have a two-cycle setup path from their enable
register (``u_clocks.lite_edges[1]``) with the hold check on the launching
edge, because that register changes only at a ``clk`` edge that is also a
rising ``lite_clk`` edge. The testbench fails any run in which one of these
outputs changes one ``clk`` period before a rising ``lite_clk`` edge.

With these budgets both levels meet timing in r57. The top's sign-off times
the stripes on their timing models, and flat timing (``make flat-timing``)
times the top with the four routed stripes in place of the models, on both
levels' sign-off netlists and extraction.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - worst slack
     - setup, slow
     - hold
     - run
   * - stripe, its own sign-off
     - +53.4 ps
     - +11.0 ps
     - r57
   * - top sign-off, func
     - +27.2 ps
     - +4.0 ps
     - r57
   * - top sign-off, shift and capture
     - +3,117.4 ps
     - +4.3 ps
     - r57
   * - flat, func
     - +27.2 ps
     - +3.5 ps
     - r57
   * - flat, shift and capture
     - +2,378.1 ps
     - +4.3 ps
     - r57

Hold is the worst of both corners; the top's worst hold lies at the slow
corner. Every flat session passes with no negative slack (``make
flat-timing``, r57). The stripe's worst setup path runs inside a lane's
squares (``s2_hl`` to ``s3_sq``) and its worst hold between two of a lane's
outer point registers. The top's worst setup path runs from the equivalence
table's held words (``u_eqtab.held_index``) into the egress's read count, and
its worst hold from a point data pin into its input register. In shift and
capture the worst setup paths at both levels start at ``scan_en`` and end at
clock gates' test enables, and every path from ``scan_en`` is timed there.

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

The SoC's side of each budget counts from the mean clock arrival at the top's
registers, which flat timing of r57 reads as 519.7 ps (slow) and 291.6 ps
(fast) after the ``clk`` pin, over the top's 6,871 functional registers.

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
       ends. An owed write or read response is kept and given after it.
       ``s_axis_tready`` rises no later than 12 ``clk`` cycles after ``rst_n``
       is sampled high, and the AXI4-Lite readies no later than 6
       ``lite_clk`` cycles after it.
   * - ``s_axil_aresetn``
     - 4 ``lite_clk`` cycles
     - resets the register interface, CTRL, STATUS.DONE and the
       configuration only. A tile in flight finishes on its shadow copy, and a
       tile that ends in the reset sets DONE at its release. The handshake
       outputs rise no later than 3 ``lite_clk`` cycles after it is sampled
       high. At power-up and after a test it stays low for 4 ``lite_clk``
       cycles after ``rst_n`` rises, since ``lite_clk`` stops while ``rst_n``
       is low.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` fall at the first edge that samples
``rst_n`` low, from any start state, and a tile in flight is abandoned.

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
``test_mode`` low, and ``s_axil_aresetn`` low until 4 ``lite_clk`` cycles after
``rst_n`` rises, as at power-up, before it is used in func.

Scan chains
===========

The block has sixteen chains, stitched by location after placement, with
65,797 scan flops in all (14,705 in each stripe and 6,977 in the top) and no
lockup latch. Chain 4s+m runs from ``scan_in[4s+m]`` through chains 2m and
2m+1 of stripe s and then through one column of the top's own flops to
``scan_out[4s+m]``. In every stripe the chains hold 1,838 or 1,839 flops, so
a pair holds 3,676 or 3,677, and a column of the top holds 436 or 437. The
chains hold 4,112 to 4,114 flops. The order of flops within a chain is that
of the final netlist and is not given here. ASAP7's scan flop has only an
inverted output, so a chain with an odd number of inverting hops returns its
pattern inverted. In the scan shift simulation of the final netlists of r57
(``make scan-sim-top``) every chain passes; chains 3, 7 and 11 return their
pattern inverted and the others as shifted in. The longest chain holds 4,114
flops, so a full load takes 4,114 shift cycles.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V typical. Both
rails are fed by 16 um bumps on one 50 um array over the whole die, 20
columns by 4 rows centred on it, with VDD and VSS in a checkerboard (40
each, VDD at the south-west site) and no site left for signals. Under each
column three pairs of 1.76 um M9 straps of the two rails fill the pad's
width, and a pad feeds its own rail's straps only. The bump map stands in the
top's sign-off configuration, written from the routed DEF by ``make
bump-map``, and both the sign-off's drop analysis and ``make top-ir`` read it
there. ``make check-bump-map`` holds it to one array of the pitch with no two
bumps closer than 50 um, every point of the die within 35.4 um of a bump and
within 70.7 um of a bump of each rail. Below M9 the two rails take turns in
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
     - 0.42%
     - 0.40%
     - r57
   * - top at the stripes' pins, sign-off's point load
     - 1.20%
     - 1.11%
     - r57
   * - top, load spread along the stripes' pins
     - 0.42%
     - 0.39%
     - r57
   * - through both levels at 1.25 times full load, point load
     - 2.02%
     - 1.89%
     - r57
   * - through both levels at 1.25 times full load, spread load
     - 1.05%
     - 0.99%
     - r57

The top's worst drop in r57 lies at the supply pins of ``u_stripe2`` on both
rails. ``make static-drop`` adds the stripe's worst drop to the top's at
each stripe's pins, scales by 1.25 and judges each rail against 3.0%.

Every drop figure rests on the specification's SRAM power figures and is an
estimate. The sign-off command draws each stripe's whole current at the
middle of each of its supply pins, which gives the point-load rows, and the
M7 straps at the stripes' middles stand at those points. ``make top-ir``
spreads each stripe's load along its pins, and ``make static-drop`` adds the
levels and judges both.

Full-load power at the typical corner is 156.5 mW for the whole block by
the top's sign-off power check over the workload tiles, which counts each
stripe with the 37.1 mW of its own sign-off (r57). It rests on the
specification's SRAM power and is an estimate. The standard cells' power at
each load comes from ``make power-loads``, one tile period of the routed
netlists of r57 at the typical corner, on the final ECO:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 18 22

   * - load
     - standard cells
     - of full load
     - target
     - SRAMs (estimate)
   * - full
     - 32.38 mW
     - 100%
     -
     - 19.40 mW
   * - quarter
     - 6.53 mW
     - 20.2%
     - 40% or less
     - 4.39 mW
   * - idle
     - 0.96 mW
     - 3.0%
     - 15% or less
     - 0 mW

In that run 92.1% of the flops (60,599 of 65,797) sat behind clock gates
inferred in synthesis (target 90% or more), and no SRAM enable of the 34
macros was high or unknown in the idle window.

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
     - signals and supply straps; over a stripe only in its bands
     - signals, supply straps and pins, outside the bands kept for the top,
       34.6% of the height (r57, the placed layout's check)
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
cell in front of every other scan input and register interface input that
holds less than 10 ps at the slow corner on the routed parasitics: 23 of them
on the final layout, 21 scan inputs and 2 data inputs. The router finished
all of them with no violation (r57).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - input
     - hold slack before the ECO
     - cell
   * - ``u_regs.rdata_q[8]/SI``
     - early-clocked divider
     - ``HB4xp67``
   * - ``u_egress.first_data[10]/SI``
     - +9.3 ps
     - ``HB2xp67``
   * - ``u_egress.gen_queue[0].u_queue.storage[21][6]/SI``
     - +9.8 ps
     - ``HB2xp67``
   * - ``u_egress.gen_queue[1].u_queue.storage[9][1]/SI``
     - +8.3 ps
     - ``HB2xp67``
   * - ``u_egress.gen_queue[1].u_queue.storage[9][2]/SI``
     - +7.8 ps
     - ``HB2xp67``
   * - ``u_egress.gen_queue[1].u_queue.storage[9][3]/SI``
     - +8.2 ps
     - ``HB2xp67``
   * - ``u_egress.gen_queue[1].u_queue.storage[9][4]/SI``
     - +7.5 ps
     - ``HB2xp67``
   * - ``u_egress.gen_queue[1].u_queue.storage[9][5]/SI``
     - +8.9 ps
     - ``HB2xp67``
   * - ``u_egress.gen_queue[1].u_queue.storage[9][7]/SI``
     - +8.9 ps
     - ``HB2xp67``
   * - ``u_ingress.origin_x_shadow[7]/SI``
     - +1.7 ps
     - ``HB2xp67``
   * - ``u_regs.bvalid_q/SI``
     - +5.0 ps
     - ``HB2xp67``
   * - ``u_regs.irq_enable_q/SI``
     - -9.6 ps
     - ``HB4xp67``
   * - ``u_regs.rdata_q[12]/SI``
     - +9.2 ps
     - ``HB2xp67``
   * - ``u_regs.rdata_q[17]/SI``
     - -6.8 ps
     - ``HB2xp67``
   * - ``u_regs.rdata_q[22]/SI``
     - -10.1 ps
     - ``HB4xp67``
   * - ``u_regs.rdata_q[26]/SI``
     - +5.3 ps
     - ``HB2xp67``
   * - ``u_regs.rdata_q[28]/SI``
     - +6.8 ps
     - ``HB2xp67``
   * - ``u_regs.read_ready_q/SI``
     - -10.5 ps
     - ``HB4xp67``
   * - ``u_regs.rvalid_q/SI``
     - -11.8 ps
     - ``HB4xp67``
   * - ``u_regs.thresh_sq_q[28]/SI``
     - +8.9 ps
     - ``HB2xp67``
   * - ``u_regs.thresh_sq_q[31]/SI``
     - -5.3 ps
     - ``HB2xp67``
   * - ``u_regs.done_toggle_seen/D``
     - +8.8 ps
     - ``HB2xp67``
   * - ``u_ingress.input_point[9]/D``
     - -2.9 ps
     - ``HB2xp67``

``make views-check`` times every port of the stripe on its timing model and
on sign-off's netlist and parasitics at each corner, and fails on a
difference over 8 ps. On the views of r57, written from sign-off's
extraction one corner a session, it passed at every corner over 1,908 port
checks, with the model at most 0.88 ps from the layout (slow corner). The
stripe views serve the top's own flow, and r57 built the top on the views it
wrote. No timing model or abstract of ``clu_top`` itself is delivered.
``make views`` runs inside ``make signoff`` and wrote the hand-off folder of
the final layouts in r57.

Known limits and open items
===========================

Both levels are signed off. In r57 the stripe's whole sign-off ends SIGNOFF
PASS with 28 checks passed and the top's with 29, and ``signoff run
--release`` passed for both on that build. What remains open:

* The bound of 8,524 cycles is not met for every tile within the
  conditions: a 4,096-beat tile of seam jobs that hit early against 32-point
  east lists takes 9,273 cycles on the RTL (run r56). The specification's
  own worst case by phase does not add up to the bound either (10,359
  cycles, run r43; *Ghaghara-CLU specification*, What does not fit). This is
  the project's own pending item in ``signoff/pending``, not a sign-off
  check.
* Two of the stripe's 30 drawn mutants survive, under the bar's limit; both
  move only ID fill's cycles, for which the specification states no
  latencies that a port cycle would follow from. Three of the top's 30
  survive, under its limit; each moves only cycles inside the top or
  loses a reset that a later one repeats, so none is seen at the top's ports
  (r57).

Every tile of the testbench meets the bound on the RTL and both netlists,
the longest at 8,506 (18 cycles of margin), and the workload tiles take at
most 8,323 (r57).

Every other sign-off check passes at both levels in r57, drop and DRC among
them. Sign-off checks DRC in a sample of windows (69 of the stripe's 345 and
373 of the top's 1,862), so DRC outside the drawn windows is not checked.
Markers in the rules that stock blocks break too (32,905 in the stripe and
249,493 in the top) are not judged. The kit has no LVS deck, so LVS traces
the metal and vias to the cells' pins and extracts no device.

Of the project's own checks in r57, every one passes on the final layouts:
the routed floorplan (utilization 0.536 against 0.54 +- 0.01), the bump map,
flat timing in three modes at both corners, the scan shift of both levels
(14,705 flops in each stripe's eight chains, 65,797 in the top's sixteen),
the unknown-value check, the proof of the lane's in-flight flags, the
hand-off views and the timing model against the stripe's sign-off timing,
load power, the top's drop with spread load and the static drop through both
levels (2.02% VDD and 1.89% VSS at 1.25 times full load). Their results and
times stand in ``build/signoff/own_checks.txt`` of the run.

The SRAMs have one typical-only timing model, so their slacks at the slow and
fast corners are estimates.
