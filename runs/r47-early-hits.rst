Early hits beside a long job
============================

This change was built and measured on a copy of main at ``8053bd0``, whose
RTL is the freeze at ``d41c941``, and is not applied. It is kept as
``r47-early-hits.patch`` beside this record, written by ``git diff`` against
main, and applies there with ``git apply``. Besides ``stripe_lane.v`` the patch
holds the specification text that the change needs and the stripe bench's
peer stripes (``tb/clu_stripe_peer.sv``) as ``make stripe-shell`` writes them
from the changed RTL, so that ``make stripe-shell-check`` still passes.

On the freeze the ``budget`` run's tile 19 (``probe.hex`` case 3) took 8,638
cycles against the bound of 8,524. With the patch it takes 8,339, and every
other tile of the bench within the conditions stays within the bound. The
seam-job tile becomes 100 cycles slower (8,393 to 8,493).

Cause
-----

The bench was compiled in Verilator with the lane probe of r43 and the two
trace checks, as in r43, and run with ``+test=budget``. Tile 19 holds 155 E
jobs of two-point cells in stripe 0, each with four pairs and a hit on the
first, and a 42 by 43 job in row 62.

::

   PHASE tile 19 pairs 2445
   TRACE tile 19 lane 0: seam job pairs 609, slot pairs 1806, ...
   TRACE tile 19 lane 0: no pair issued in 30 cycles of the pair test; slot pairs from 616 to 2432; ...
   LANE tile 19 stripe 0: first pair 15, last pair 2429, done 2438 cycles into PAIRS; 2415 pairs issued, 30 cycles without a pair, ...

The lane idled only 30 cycles, so PAIRS was set by the pairs issued. The
start buffers are served oldest first, so a short job's four pairs issued
back to back, and the hit of the first pair reached the fourth stage after
the other three had issued. Each early-hit job therefore took four cycles
for one counted pair, 609 pairs for the 155 jobs. The long job could only
start once the scheduler had reached row 62, which it did after the short
jobs of the rows above had gone to the start buffers. Its first pair came 616
cycles into PAIRS. A second probe (not committed) counted the start buffers
of stripe 0. All eight held a job in 434 of those 616 cycles while the
scheduler had the next job formed. On tile 17, which has only such jobs,
6.70 of the eight buffers held a job ready to test on average. The start
walkers read one point a cycle each, so a 2 by 2 job can be ready every two
cycles, and the lane was held by the wasted pairs rather than by the reads.

Change
------

A start buffer whose job has a pair in stage 1, 2 or 3 of the distance
pipeline (its tag against the stage's tag) is passed over while another ready
short job has none there. Where every ready job has a pair there, the oldest
issues as before. The ready jobs then take turns, and a job whose first pair
hits has issued no other pair when the hit reaches the fourth stage, as long
as other jobs were ready in the three cycles behind that pair. The hit itself
is not part of the choice, and a killed job is removed as before. Each job
issues its pairs in the same order and gives the same result, and the slots
are unchanged. Results of different jobs already return in any order, and a
row's mask word waits for every job of the row.

Three attempts were measured. The cells and the estimate's slack are from
``make synth-stripe NUM_CORES=2``. PAIRS and the pairs issued are stripe 0's
on tile 19.

======================================  ======  =====  ======  ======  =====  ======  ======
attempt                                 PAIRS   pairs  tile    tile    tile   cells   slack
                                                       19      17      11             ps
======================================  ======  =====  ======  ======  =====  ======  ======
freeze, oldest first                    2,445   2,415  8,638   5,989   8,393  56,611  +13
1, any pair in stages 1 to 3 gives way  2,146   2,116  8,339   5,671   8,493  57,148  -7
2, only a first pair gives way          2,146   2,115  8,339   5,671   8,489  56,496  -118
3, the oldest gives way to one other    2,221   2,191  8,414   5,752   8,495  56,745  -2
======================================  ======  =====  ======  ======  =====  ======  ======

The patch is attempt 1. Attempt 2 gives the same cycles, but its synthesis
missed the estimate by 118 ps. Attempt 3 limits the turns to two jobs and
loses 75 cycles on tile 19 without helping tile 11.

With attempt 1 the long job starts 326 cycles into PAIRS and the short jobs
issue 310 pairs, two for each job. The second pair fills a cycle in which the
walkers have no new job ready, so it costs no time.

::

   PHASE tile 19 pairs 2146
   TRACE tile 19 lane 0: no pair issued in 30 cycles of the pair test; slot pairs from 326 to 2133; ...
   LANE tile 19 stripe 0: first pair 15, last pair 2130, done 2139 cycles into PAIRS; 2116 pairs issued, 30 cycles without a pair, ...

Tiles of the budget run
-----------------------

Tile cycles of ``+test=budget`` for the freeze and each attempt:

====  ============================================  ======  ======  ======  ======
tile  case                                          freeze  1       2       3
====  ============================================  ======  ======  ======  ======
0     zigzag seams, eight sweeps                    8,373   8,366   8,373   8,373
1     lattice                                       2,072   2,072   2,072   2,072
2     zigzag, one sweep                             1,632   1,632   1,632   1,632
3     lattice tile 2                                8,405   8,399   8,402   8,403
4     short lists                                   8,370   8,370   8,370   8,370
5     root queries                                  8,410   8,409   8,409   8,409
6     900-point cell                                8,370   8,370   8,370   8,370
7     1,024-point cell                              8,370   8,370   8,370   8,370
8     deferred cells                                8,185   8,183   8,183   8,184
9     682 by 3 job in a stripe                      8,351   8,351   8,351   8,351
10    682 by 3 job across a seam                    8,368   8,368   8,368   8,368
11    seam jobs at every row end                    8,393   8,493   8,489   8,495
12    tile A                                        8,344   8,345   8,345   8,345
13    tile B                                        7,899   7,895   7,895   7,895
14    flagged 1,024-point cell                      6,448   6,448   6,448   6,448
15    four-cell path                                641     641     641     641
16    probe, ID fill in one bank at a time          9,661   9,661   9,661   9,661
17    probe, 160 early hits                         5,989   5,671   5,671   5,752
18    probe, 45 by 45 job in row 63                 8,437   8,437   8,437   8,437
19    probe, 155 early hits and a 42 by 43 job      8,638   8,339   8,339   8,414
====  ============================================  ======  ======  ======  ======

On tile 11 the lane of stripe 3 sets PAIRS. With the patch its outer start
walker was refused 275 reads against 163, and the stripe idled 187 cycles
with jobs still reading against 83. All eight start buffers were taken
while the next job waited in 351 cycles against 287, with 1.68 jobs ready to
test on average against 3.95. The turns change which lists the two start walkers read together, and
on this tile more of those reads meet in one bank. That was not traced
further. Tile 11 now has 31 cycles to spare. On tile 17 the buffers held
2.29 jobs ready to test on average, against 6.70 on the freeze.

Whole bench
-----------

Sign-off's bench ran on main and with the patch applied. Both gave 14 of 15
items passed, and ``budget`` failed on tile 16 alone with the patch, against
tiles 16 and 19 before. The tiles outside ``budget`` that changed:

===========================================  ======  ======
run, tile                                    freeze  patch
===========================================  ======  ======
cases 5                                      5,138   5,130
cases 10                                     1,717   1,706
seams 5, combs 0                             6,106   6,107
seams 6, combs 1                             6,132   6,125
seams 24, seam lists                         8,408   8,410
table 8, bars across the seams               2,890   2,773
table 9                                      2,666   2,664
table 12, two answers taken together         2,370   2,275
workload 1                                   8,340   8,339
workload 2                                   8,265   8,266
workload 5, quarter load                     2,624   2,671
reset_lite 0, outside the conditions         9,474   9,466
===========================================  ======  ======

The ``random`` run's tiles from tile 6 on and the ``streams`` run's from
tile 11 on are different tiles in the two runs, because those runs draw from
the generator that also drives the stream stalls, so their cycles are not
compared. No run reported a wrong ID, and the only errors were the ``budget``
run's misses.

Size and timing
---------------

The freeze synthesizes to 56,611 cells with the estimate met by 13 ps, its
latest path from the lane's ``s4_tag`` to ``s1_dx``. With the patch it gives
57,148 cells and the estimate misses by 7 ps, within the 3% by which layouts
part from it. The latest path is then in ID fill (``todo`` to
``next_deferred``), which the patch does not touch, and the lane's path is
not among the paths shown. With ideal clocks before repair, the worst
``s1_*`` endpoint went from -46.2 ps to -90.0 ps (from ``s2_tag``, through the
new compare). Each of the three attempts moved the synthesized netlist well
outside the lane, so the cell counts differ by more than the added logic.

Commands
--------

The probe builds used the Verilator command of r43 with
``runs/r43-lane-probe.sv``, one build folder for the freeze and one for each
attempt, and each was run as::

   OBJ/bench +verilator+seed+1 +test=budget +period_ns=1.25 +trace_unions

The start-buffer counts came from a second bound probe of the lane, which is
not committed. Sign-off's bench ran on a copy of main and with the patch
applied, and the stripe's bench with the patch and the regenerated peers::

   env -u CLU_SCAN_FREE signoff run signoff/clu_top.toml --only bench -j 2 --out build/signoff/eh_bench
   env -u CLU_SCAN_FREE signoff run signoff/clu_stripe.toml --only bench -j 2 --out build/signoff/eh_stripe_bench3
   make synth-stripe NUM_CORES=2
   make xcheck NUM_CORES=2

Checks run and not run
----------------------

* Sign-off's bench of the top with the patch: 14 of 15 items passed, the
  ``budget`` run failed on tile 16 (9,661 cycles), which this change does
  not address.
* Sign-off's bench of the stripe with the patch and regenerated peers: the
  same verdict, tile 19 at 8,339 cycles. Without the regenerated peers the
  peer stripes keep the freeze's lane and tile 19 stays at 8,638.
* ``make xcheck`` and ``make stripe-shell-check`` passed on the patch.
* Coverage, mutants, gate-level simulation, the equivalence check, placement
  and every later stage were not run. The mutant draw was not rerun, so no
  mutant of the new choice is known to be caught. Taking out
  the turns gives back tile 19's miss, which the ``budget`` run reports.
* A lone short job and a job in a slot still issue up to three pairs after a
  hit, so 3 H stays in the specification's pair-test row.
