Whole sign-off and release runs of commit afc8940
=================================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=6 SIGNOFF_JOBS=10
POWER_SIM_THREADS=3 FLAT_JOBS=2`` on a clean clone of commit ``afc8940``
(RTL freeze ``7959b3e``, LANES = 1), started at 00:36 with 93 GB free and no
other work on the machine, and ended at 02:15 (99 minutes). Every step ran
to its end. Nothing was pulled into the clone. The stripe's and the top's
DEFs and the stripe's final netlist are byte for byte those of r53, so every
layout, timing, power and drop figure equals r53's; what changed since r53
is the testbench (the start buffer schedule, r54) and the pending list.

Verdicts
--------

::

   SIGNOFF PASS clu_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS clu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   clu_stripe  PASS  mutants      2 of 2 items passed, 1769 s
                 all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
                 control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
   clu_top     PASS  mutants      2 of 2 items passed, 1758 s
                 all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
                 control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

``record`` is not applicable in a ``--record`` run: it writes the figures
(44 for the stripe, 43 for the top) to ``runs/signoff.csv`` and compares
none. The file it wrote is the same as r53's.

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
mutants, all / control             27 of 30 / 17 of 20         27 of 30 / 19 of 20
DRC windows, judged markers        69 of 345, 0                373 of 1,862, 0
LVS                                pass (no device deck)       pass (no device deck)
=================================  ==========================  ==========================

Worst paths:

::

   clu_stripe setup  g_lane[0].u_lane.s2_hl[0][0] -> g_lane[0].u_lane.s3_sq[0][31]     +0.0579
   clu_stripe hold   u_pairs.context_index[10][0] -> u_pairs.context_index[7][6]       +0.0098
   clu_top setup     u_eqtab.u_walker_b.node_q[4] -> u_eqtab.u_table1.u_macro          +0.0239
   clu_top hold      u_eqtab.u_walker_b.word_q[78] -> u_eqtab.kept_word[3][78] (func)  +0.0096

Stripe survivors: 12 (an ingest tracker of count 1 missed), 18 (an ID fill
walker counted in the banks it does not read), 32 (one bit of the start
buffers' age order held at 0, which sign-off's proof did not finish); in the
control draw 98, 107 and 109, all in ingest's trackers and ID fill. Each
moves ID fill's cycles only or changes nothing seen (r51, r54).

Own checks
----------

::

   check-floorplan-routed pass 42 s, from 01:16:28
   check-bump-map pass 2 s, from 01:17:10
   scan-sim-stripe pass 12 s, from 01:17:12
   scan-sim-top pass 15 s, from 01:17:24
   xcheck pass 0 s, from 01:17:39
   prove-lane-flags pass 143 s, from 01:17:39
   views pass 18 s, from 01:20:02
   views-check pass 1361 s, from 01:20:20
   power-loads pass 3177 s, from 01:16:28
   flat-timing pass 937 s, from 02:00:14
   top-ir pass 3 s, from 02:15:51
   static-drop pass 2 s, from 02:15:54

================================  ===============================================
check                             result
================================  ===============================================
routed floorplan                  utilization 0.536 (0.54 +- 0.01)
flat timing                       every mode and corner passes; func +23.9 ps
                                  setup slow, +9.6 ps hold fast; shift and
                                  capture +4,757.7 ps setup, +8.9 ps hold
scan shift                        stripe 8 chains, 14,705 flops; top 16 chains
views-check                       1,908 port checks a corner, largest
                                  difference 0.89 ps (tolerance 8 ps)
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

Release runs
------------

On the same build, with nothing rebuilt or changed in the clone, each level's
release run had its own output folder and ran alone, the stripe's started at
02:25 and the top's at 03:11 after the stripe's had ended::

   signoff run signoff/clu_stripe.toml --release -j 12 --out build/signoff/release_clu_stripe
   PASS  mutants      2 of 2 items passed, 1454 s
   PASS  record       46 of 46 items passed, 0 s
   SIGNOFF PASS clu_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/clu_top.toml --release -j 12 --out build/signoff/release_clu_top
   PASS  mutants      2 of 2 items passed, 1681 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       45 of 45 items passed, 0 s
   SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs compare the figures with ``runs/signoff.csv`` as r55 wrote
it (``record``), so both levels hold the recorded figures.
