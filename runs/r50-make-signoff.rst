Whole sign-off of the freeze at 7959b3e
=======================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=6 SIGNOFF_JOBS=10
POWER_SIM_THREADS=3 FLAT_JOBS=3`` on a clean clone of commit ``a601998``,
whose RTL is the freeze at ``7959b3e``, started at 14:39. No commit was
pulled into the clone.

The stripe's layout and whole sign-off ran to their end. During the top's
whole sign-off the machine's disk filled (old build folders of earlier
sessions), and sign-off's DRC and mutant checks stopped with ``OSError 28,
No space left on device``, after which the top's run ended with no verdict.
The old folders were removed and the top's whole sign-off was started again
in the same build, on the same layout, with its own ``--out``
(``signoff run signoff/clu_top.toml -j 10 --record``). The first top run's
folder was kept aside.

Stripe
------

``SIGNOFF FAIL clu_stripe (not signed off): 27 passed; failed: mutants``.

::

   PASS  bench        15 of 15 items passed, 164 s
   PASS  coverage     9 of 9 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 486 s
   PASS  slack        54 of 54 items passed, 858 s
   PASS  gatesim      24 of 24 items passed, 1224 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 1509 s
   FAIL  mutants      1 of 2 items passed, 1992 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)

=================================  ==========================================
figure                             r50
=================================  ==========================================
synthesized cells                  63,449 (14,705 registers), planning 48,000
placed cells                       74,051
die                                220.266 x 146.880 um, 32,353 um2
die over cells and macros          1.9273 (11,870.5 + 4,915.7 um2)
aspect                             1.4996
utilization                        53.64%
setup, slow                        +57.9 ps
hold, fast                         +9.8 ps (slow +34.7 ps)
routing violations, DRC markers    0, 0
static drop                        0.485% (3.40 mV), estimate
power, typical                     37.08 mW, of which 29.71 mW macros (estimate)
coverage                           99.80% lines, 99.65% branches
mutants                            23 of 30; control 16 of 20
=================================  ==========================================

Worst setup path (slow corner): ``g_lane[0].u_lane.s2_hl[0][0]`` to
``g_lane[0].u_lane.s3_sq[0][31]``, the lane's squares, the same path that
led at placement in r49. Worst hold path (fast corner):
``u_pairs.context_index[10][0]`` to ``u_pairs.context_index[7][6]``.

Mutant survivors of the draw (sign-off's notes): 9 (the seam walker's count
end, ``left == 3'd1``), 10 (the seam's open-list count), 12 (an ingest
tracker's hit), 18 (ID fill's count of walkers in a bank), 23 (a start
buffer's in-flight compare), 27 (the start walkers' age order), 32 (the age
order's update on a new job); in control logic 98, 107, 109 and 111. The
first three change nothing that the stripe's port rules see on the bench;
the other four change which bank queue or start buffer is served, so tiles
take other cycle counts that stay within the bound. No better test was
written in this session; the check is listed in ``signoff/pending``.

Own checks beside the top's run
-------------------------------

These ran on the stripe's and the top's final layouts while the top's
first sign-off ran::

   check-floorplan-routed pass 58 s
   check-bump-map pass 4 s
   scan-sim-stripe pass 35 s
   scan-sim-top FAIL 2 s
   xcheck pass 1 s
   views pass 36 s
   views-check pass 1612 s

``scan-sim-top`` stopped at the scan-shift bench's own sanity limit of 65,536
scan flops: the top and four stripes now hold 65,796. The limit was raised
to 262,144 in a later commit and the check was run again in the working
build, whose stripe and top DEFs equal r50's byte for byte: ``make
scan-sim-top`` passed, all 16 chains over 65,796 flops in 12,403 shift
cycles (42 s). Both pictures were drawn there from the same layouts. Flat timing, load power and the drops after the top's
run were started by ``make signoff`` but rest on the top's run, which had
stopped; they are not taken as results here.

Top
---

The top's second whole sign-off (same build, ``--out build/signoff/clu_top``)
had passed these checks when this record was committed, with DRC, static
drop, LVS, mutants, levels and goals still running::

   PASS  lock, size, structure, placement, design, crossings, equiv
   PASS  bench        15 of 15
   PASS  parasitics, rtl, electrical, slack (54 of 54), corners
   PASS  coverage, exceptions, clocks (18 of 18), constrained, sdc
   PASS  routing      6 of 6
   PASS  macros       11 of 11
   PASS  gatesim      24 of 24
   PASS  power        3 of 3

Worst setup at the slow corner +23.9 ps, ``u_eqtab.u_walker_b.node_q[4]``
to the table macro ``u_eqtab.u_table1.u_macro``; worst hold at the fast
corner +9.6 ps, ``u_eqtab.u_walker_b.word_q[78]`` to
``u_eqtab.kept_word[3][78]``. Its levels check cannot pass while the stripe's run fails, so the top is
not signed off on this freeze either way.
