Whole sign-off of release 1.2
=============================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=6 SIGNOFF_JOBS=10
POWER_SIM_THREADS=3 FLAT_JOBS=2`` on a clean clone of commit ``d898afc``
(LANES = 1), started at 13:19 with 107 GB free and no other work on the
machine, ended at 15:03 (104 minutes). Every step ran to its end, and
nothing was pulled into the clone. It is the first layout of the release 1.2
RTL, constraints and flow, a new run of the whole flow and no ECO of the
release 1.1 database: the owed AXI4-Lite responses, DONE in a register
reset, BUSY at the tile's end and the result valid on the free clock, the
names declared before use, ``scan_en`` timed in shift and capture, the bumps
on one 50 um array and the stripe's wider M6 share. The stripe's and the
top's DEFs are byte for byte those of the working build of the same sources.

Verdicts
--------

::

   SIGNOFF PASS clu_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   clu_stripe  PASS  mutants  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 2 set aside)
                              control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
   clu_top     PASS  mutants  all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
                              control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The record run wrote ``runs/signoff.csv`` (44 figures for the stripe, 43 for
the top) and compared none.

Figures
-------

=================================  ==========================  ==========================
figure                             clu_stripe                  clu_top
=================================  ==========================  ==========================
synthesized cells                  63,449 (planning 48,000)    24,324 (planning 28,000)
placed cells                       74,049                      41,179 and four stripes
die                                220.266 x 146.880 um        971.946 x 182.520 um
M6 bands left to the top           50.76 um, 34.6%             n/a
utilization                        53.6% routed                n/a
setup, slow, func                  +53.4 ps                    +27.2 ps
hold                               +11.0 ps (fast)             +4.0 ps (slow), +10.3 ps fast
shift and capture, slow            setup +2,326.7 ps from      setup +3,117.4 ps from
                                   scan_en, hold +11.0 ps      scan_en, hold +4.3 ps
timed endpoints                    128,457 (96,287 in r55)     65,110 (49,766 in r55)
static drop VDD / VSS, full load   0.42% / 0.40% (estimate)    1.20% / 1.11% (estimate)
power, typical                     37.08 mW (estimate)         156.55 mW (estimate)
coverage lines / branches          99.8% / 99.6%               99.9% / 99.8%
DRC windows, judged markers        69 of 345, 0                373 of 1,862, 0
LVS                                pass (no device deck)       pass (no device deck)
=================================  ==========================  ==========================

Worst paths::

   clu_stripe setup  g_lane[0].u_lane.s2_hl[0][0] -> g_lane[0].u_lane.s3_sq[0][31]              +0.0534
   clu_stripe hold   g_lane[0].u_lane.outer_point[11][13] -> g_lane[0].u_lane.outer_point[7][47]  +0.0110
   clu_stripe shift  scan_en -> clockgate$_1094 (clock gating check)                            +2.3267
   clu_top setup     u_eqtab.held_index[5][0] -> u_egress.reads_in_flight[0]                    +0.0272
   clu_top hold      s_axis_tdata[36] -> u_ingress.input_point[36] (slow)                       +0.0040
   clu_top shift     scan_en -> u_clocks.u_stripe_gate3.u_cell (clock gating check)             +3.1174

With ``scan_en`` free in shift and capture, its paths are the worst setup
paths of both test modes at both levels, and the timed endpoints grew by a
third at both levels. The stripe's exceptions fell from 3 to 1 and the top's
from 8 to 6, since case analysis on ``scan_en`` no longer counts.

Survivors. Stripe: 12 and 18 of the all draw and 98, 107 and 109 of the
control draw, as in r55; 14 and 32 were set aside by sign-off's rule and
redrawn. Top, a new draw on the new RTL: 1 (``u_stripe0.u_seam.pointer``
inverted), 7 (the reset of stripe 0's egress queue 0 held off), 31 (one bit
of ``entry_tag_next`` in stripe 1's lane held at 0) and, in the control draw,
96 (the table walker's finish condition inverted). Each was applied by hand
to a copy of the RTL afterwards, and all twelve runs of the top's bench pass
on each, as in the draw. 1 and 31 move only a stripe's east request and pair
issue cycles, which the specification fixes at the stripe's east port inside
the top; the stripe's bench, with the mutant in stripe 1, fails its ``seams``
run on both (east requests 2, 4 and 6 cycles after the first, expected 1, 3
and 4; east request 14 one cycle early). 7 names the shared core reset net,
and the register it changes is stripe 2's ``in_east_lab_valid``: it misses
the reset at edges where the seam merge, its only reader, is still in reset,
and it is clear again within the minimum reset. 96 moves only union cycles
in MERGE, and no tile's cycle count changed. None is seen at the top's
ports.

Own checks
----------

::

   check-floorplan-routed pass 46 s, from 14:02:37
   check-bump-map pass 3 s, from 14:03:23
   scan-sim-stripe pass 9 s, from 14:03:26
   scan-sim-top pass 25 s, from 14:03:35
   xcheck pass 0 s, from 14:04:00
   prove-lane-flags pass 188 s, from 14:04:00
   views pass 30 s, from 14:07:08
   views-check pass 1215 s, from 14:07:38
   power-loads pass 3515 s, from 14:02:37
   flat-timing pass 982 s, from 14:47:02
   top-ir pass 3 s, from 15:03:24
   static-drop pass 1 s, from 15:03:27

================================  ===============================================
check                             result
================================  ===============================================
bump map                          80 bumps on 20 columns and 4 rows, nearest
                                  spacing 50.000 um, every point within 35.1 um
                                  of a bump and 63.1 um of a bump of each rail
flat timing                       func +27.2 ps setup slow, +3.5 ps hold slow,
                                  +10.3 ps hold fast; shift and capture
                                  +2,378.1 ps setup, +4.3 ps hold
scan shift                        stripe 8 chains, 14,705 flops; top 16 chains,
                                  65,797 flops
views-check                       1,908 port checks a corner, largest
                                  difference 0.88 ps (tolerance 8 ps)
load power                        full 32.38 mW cells + 19.40 mW SRAMs, quarter
                                  20.2%, idle 3.0%, 92.1% of flops behind
                                  inferred gates, no SRAM enabled idle
top drop, spread load             0.42% VDD, 0.39% VSS at the stripes' pins
static drop through both levels   2.02% VDD, 1.89% VSS at 1.25 times full load
                                  with point load, 1.05% and 0.99% spread
                                  (limit 3%)
================================  ===============================================

Bump map against r55
--------------------

======================================  ===============  ===============
figure                                  r55              r57
======================================  ===============  ===============
supply bumps (VDD, VSS)                 195 (100, 95)    80 (40, 40)
nearest bumps of the two rails          25 um            50 um
top drop, point load, VDD / VSS         0.85% / 0.92%    1.20% / 1.11%
top drop, spread load, VDD / VSS        0.25% / 0.21%    0.42% / 0.39%
both levels at 1.25 times, point load   1.58% / 1.76%    2.02% / 1.89%
======================================  ===============  ===============

The drop with the required array stays within the top's share of 1.7% and
the 3% through both levels, so the grid below M9 was not changed. Power and
drop figures rest on the requirements' SRAM power and are estimates, and
slacks through the SRAMs rest on their typical-only views.

Release runs
------------

On the same build, with nothing rebuilt or changed in the clone, each level's
release run had its own output folder and ran alone, the stripe's from 15:07
and the top's from 15:40 after the stripe's had ended::

   signoff run signoff/clu_stripe.toml --release -j 12 --out build/signoff/release_clu_stripe
   PASS  record       46 of 46 items passed, 0 s
   SIGNOFF PASS clu_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/clu_top.toml --release -j 12 --out build/signoff/release_clu_top
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       45 of 45 items passed, 0 s
   SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
