Whole sign-off of release candidate a1b27a0
===========================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=6 SIGNOFF_JOBS=10
POWER_SIM_THREADS=3 FLAT_JOBS=2`` on a clean clone of commit ``a1b27a0``
(RTL freeze ``7959b3e``), started at 20:30 with 92 GB free and no other work
on the machine, and ended at 22:18. Every step ran to its end. Nothing was
pulled into the clone. The stripe's and the top's DEFs are byte for byte
those of r50 and r52.

Verdicts
--------

::

   SIGNOFF OPEN clu_stripe (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN clu_top (not signed off): 28 passed; open: levels

   OPEN  mutants      1 of 2 items passed, 1911 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   OPEN  levels       0 of 1 items passed, 0 s
           fail clu_stripe: build/signoff/clu_stripe/report.json says OPEN [open: listed at the block's level]

Every other check passes at both levels. ``signoff run --release`` requires
every check to pass, so no release run was made on this build.

Figures
-------

=================================  ==========================  ==========================
figure                             clu_stripe                  clu_top
=================================  ==========================  ==========================
synthesized cells                  63,449 (planning 48,000)    24,488 (planning 28,000)
placed cells                       74,051                      40,974 and four stripes
die                                220.266 x 146.880 um        971.946 x 182.520 um
die over cells and macros          1.9273                      n/a
aspect, utilization                1.4996, 53.6% routed        n/a
setup, slow, func                  +57.9 ps                    +23.9 ps
hold, fast                         +9.8 ps                     +8.9 ps (func +9.6 ps)
static drop VDD / VSS              0.41% / 0.49% (estimate)    0.85% / 0.92% (estimate)
power, typical                     37.08 mW (estimate)         156.49 mW (estimate)
coverage lines / branches          99.8% / 99.6%               99.9% / 99.8%
mutants, all / control             25 of 30 / 17 of 20         27 of 30 / 19 of 20
DRC windows, judged markers        69 of 345, 0                373 of 1,862, 0
LVS                                pass (no device deck)       pass (no device deck)
=================================  ==========================  ==========================

Worst paths:

::

   clu_stripe setup  g_lane[0].u_lane.s2_hl[0][0] -> g_lane[0].u_lane.s3_sq[0][31]     +0.0579
   clu_stripe hold   u_pairs.context_index[10][0] -> u_pairs.context_index[7][6]       +0.0098
   clu_top setup     u_eqtab.u_walker_b.node_q[4] -> u_eqtab.u_table1.u_macro          +0.0239
   clu_top hold      u_eqtab.u_walker_b.word_q[78] -> u_eqtab.kept_word[3][78] (func)  +0.0096

Own checks
----------

::

   check-floorplan-routed pass 68 s, from 21:12:32
   check-bump-map pass 1 s, from 21:13:40
   scan-sim-stripe pass 16 s, from 21:13:41
   scan-sim-top pass 26 s, from 21:13:57
   xcheck pass 0 s, from 21:14:23
   prove-lane-flags pass 169 s, from 21:14:23
   views pass 23 s, from 21:17:12
   views-check pass 1379 s, from 21:17:35
   power-loads pass 3368 s, from 21:12:32
   flat-timing pass 1088 s, from 22:00:27
   top-ir pass 2 s, from 22:18:35
   static-drop pass 1 s, from 22:18:37

================================  ===============================================
check                             result
================================  ===============================================
routed floorplan                  utilization 0.536 (0.54 +- 0.01)
bump map                          100 VDD, 95 VSS bumps, farthest point 54.0 um
                                  (limit 55.9)
flat timing                       every mode and corner passes; func +23.9 ps
                                  setup slow, +9.6 ps hold fast; shift and
                                  capture +4,757.7 ps setup, +8.9 ps hold
scan shift                        stripe 8 chains, 14,705 flops; top 16 chains,
                                  65,796 flops, 12,403 shift cycles
four-state                        no unknown control output in 634 samples
lane flags                        proven by induction, negative control fails
views-check                       1,908 port checks a corner, at most 0.89 ps
load power                        full 32.32 mW cells + 19.40 mW SRAMs, quarter
                                  20.1%, idle 2.9%, 92.1% of flops behind
                                  inferred gates, no SRAM enabled idle
top drop, spread load             0.25% VDD, 0.21% VSS at the stripes' pins
static drop through both levels   1.58% VDD, 1.76% VSS at 1.25 times full
                                  load with point load (limit 3%)
================================  ===============================================

Power and drop figures rest on the requirements' SRAM power and are
estimates. The SRAMs' timing is typical only, so slacks through them are
estimates. The stripe's cells are 32% over the planning figure of 48,000
and the top's are under its 28,000; sign-off's size check passes at both
levels.
