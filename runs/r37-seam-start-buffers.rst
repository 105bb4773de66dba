Start buffers for seam jobs
===========================

Review W6 found that four start buffers and eight tags cannot hide a seam
stream's round trip when every row ends with three seam jobs. The bench's
seam-job tile (``bound.hex`` tile 4, ``budget`` tile 11) took 8,718 cycles on
main (383f102), and ``lattice.hex`` tile 2 (``budget`` tile 3) 8,533, both
against the bound of 8,524. The phase lengths below come from
``tb/checks/phase_lengths.sv`` compiled beside the bench in Verilator
(``--binary --timing``, the bench's files and the kit's cell models), run as
``clu_tb +test=NAME +period_ns=1.25`` from the project root with seed 1. Three
probes bound into ``stripe_pairs`` and ``stripe_lane`` (kept in the build
folder, not committed) sorted every cycle of the pair test, counted refused
bank reads of the lane's four requesters, and recorded each short job's wait
from its start buffer to its first pair.

Cause
-----

On main the seam-job tile's pair test took 2,433 cycles for 2,052 pairs. In
stripe 0, which owns seam jobs, the lane issued 2,052 pairs and sat idle for
355 cycles with jobs in its start buffers and both slots empty, while the
scheduler was refused 566 times:

::

   PROBE  u_stripe0 cycles 2420 handed 1828 refused 566 window 0 heads 0 load 4
   LPROBE u_stripe0 issued 2052 idle_shortwait 355 slotfill 0 slotseam 0 slotouter 0

A seam job of that tile waits 13 cycles from its start buffer to its first
pair (R + 1 + n with R = 10 and a two-point neighbour list), and a local
one-pair job at least 3. With three of the four start buffers holding a row
end's seam jobs, the fourth cannot carry the lane, which is the case the
review describes. ``lattice.hex`` tile 2 lost its 94 cycles the same way
(r32).

Change
------

The lane has eight start buffers instead of four, and each lane sixteen tags
instead of eight, so the scheduler's contexts, the tag ports and the lane's
pipeline tags are one bit wider (``stripe_lane``, ``stripe_pairs`` and the
wires between them in ``clu_stripe``). The specification's Pair test row
derives the count: E start buffers keep one pair a cycle while the jobs in
them give a sum of p / (a + p) of at least 1, which is 0.65 for four buffers
at a row end of this tile and 1.65 for eight. Fifteen jobs can then be held
by a lane at once, and sixteen tags cover them.

A first build also let the lane and the seam requester keep eight streams
open instead of four (2cccd6b). The ``budget``, ``workload``, ``seams`` and
``cases`` runs gave the same cycle counts with four, so the streams were put
back (8c9cb6d), and the interface's four outstanding list requests still hold.
A build with sixteen tags and four start buffers gave 8,693 cycles on the
seam-job tile and 8,528 on ``lattice.hex`` tile 2, so the start buffers make
the gain.

Results
-------

P is the bench's count of pairs in the largest stripe. The pair test is the
longest of the four stripes.

=============================================  ======  ======  =====  ======  =====
tile (run)                                     P       pair test      tile
---------------------------------------------  ------  -------------  -------------
\                                              \       main    r37    main    r37
=============================================  ======  ======  =====  ======  =====
zigzag (``budget`` tile 0)                     2,025   2,102   2,059  8,464   8,421
``lattice.hex`` tile 2 (``budget`` tile 3)     2,054   2,182   2,090  8,533   8,441
short lists (``budget`` tile 4)                2,052   2,159   2,156  8,444   8,441
root queries (``budget`` tile 5)               2,052   2,195   2,141  8,575   8,521
largest cell (``budget`` tile 6)               2,052   2,159   2,156  8,444   8,441
W1, 1,024-point cell (``budget`` tile 7)       2,052   2,159   2,156  8,444   8,441
W4, deferred cells (``budget`` tile 8)         1,859   1,960   1,891  8,738   8,669
W5, 682 by 3 inside (``budget`` tile 9)        2,046   2,137   2,137  8,388   8,388
W5, 682 by 3 across (``budget`` tile 10)       2,046   2,146   2,146  8,388   8,388
W6, seam jobs (``budget`` tile 11)             2,052   2,433   2,161  8,718   8,446
lattice (``seams`` tile 0)                     720     995     893    2,334   2,232
zigzag (``seams`` tile 1)                      316     480     351    1,769   1,640
two touching 45-point cells (``seams``)        2,025   2,116   2,116  7,860   7,860
two touching 500-point cells (``seams``)       n/a     478     478    6,247   6,247
workload tile 0 (``workload``)                 n/a     2,170   2,173  8,278   8,281
workload tile 1                                n/a     2,212   2,221  8,327   8,336
workload tile 2                                n/a     2,156   2,160  8,264   8,268
workload tile 3                                n/a     2,103   2,118  8,215   8,230
=============================================  ======  ======  =====  ======  =====

The seam-job tile and ``lattice.hex`` tile 2 now meet the bound, and so does
the root-query tile. Of the ``budget`` run only the deferred-cell tile still
misses (8,669), in its merge and ID fill. Every tile of the ``cases``,
``seams``, ``workload`` and ``budget`` runs keeps the model's IDs.

The four workload tiles are 3 to 15 cycles slower. In stripe 2 of workload
tile 3 the lane idles 14 cycles more while a slot waits for its first chunk
(69 against 55 on main), and the scheduler finds its six-row window full in
489 cycles against 129. The slot walkers' refused bank reads are about the
same as on main (83 against 90 for slot 1). The cause was not found. A build with sixteen
tags and four start buffers gave main's workload figures exactly.

The seam-job tile's pair test is still 69 cycles over P + 40. Stripes 0 and
3 idle 65 and 83 cycles with jobs in their start buffers, and in stripe 3 the
start walkers were refused 185 bank reads (163 of them the outer one), which
the budget's conditions count as bank conflicts.

::

   PROBE  u_stripe3 cycles 2148 handed 1833 refused 287 window 0
   LPROBE u_stripe3 issued 2051 idle_shortwait 83
   CONF   u_stripe3 slot0 0 slot1 0 inner 22 outer 163

Synthesis and placement
-----------------------

``make place-stripe NUM_CORES=2`` on the outline of the freeze, read from
``3_place_report.log`` at the slow corner with scan flops, clock gates, 5%
derates and 38 ps of setup uncertainty. The 8c9cb6d figures come from
the ``make ci`` run below.

==============================  =========  =========  =========
figure                          383f102    2cccd6b    8c9cb6d
==============================  =========  =========  =========
synthesized stripe cells        48,747     53,952     53,887
registers                       12,628     13,785     13,754
placed cells                    52,787     58,813     58,674
placed cell area (um2)          8,892.2    9,870.1    9,817.3
utilization                     56.65%     60.63%     60.41%
worst setup slack (ps)          -22.9      +19.4      -4.7
==============================  =========  =========  =========

The change adds 5,140 cells (1,126 registers) in the lane and the scheduler.
The stripe is over the planning figure of 48,000 cells, as main already was,
and under the size check's limit of 72,000. 383f102 placed at -22.9 ps in
this run, on a path from slot 0's state in the lane. On 2cccd6b the worst path was the
lane's stage-1 to stage-2 multiplier path (``s1_dx`` to ``s2_hl``), which
the change does not touch. On 8c9cb6d the five worst paths listed all start
in the sweep (``links`` to ``min1_b``), the worst at -4.7 ps, 0.4% of the
period. Synthesis's own estimate on 8c9cb6d puts its latest path in the
lane (``s4_tag`` to ``s1_dz``, the hit's tag compare) with 19 ps to spare.
Nothing was routed.

Sign-off and checks
-------------------

On 2cccd6b, ``signoff run signoff/clu_top.toml --only design,bench -j 1``
and the same for ``signoff/clu_stripe.toml`` pass design (14 of 14) and 14
of 15 bench runs. ``budget`` gives the model's IDs and fails only on the
deferred-cell tile (8,669 cycles), a listed tile-time miss. The workload
figure is 8,336 cycles.

``make ci NUM_CORES=2 SIGNOFF_JOBS=2`` ran to its end on 8c9cb6d (exit 0,
24 minutes): the placed stripe is proved equal to the RTL (21 s), all eight
scan chains shift (13,754 flops), the four-state check passes, design and
bench give the same result as above for both levels, and the early runs pass
on the placed stripe and the synthesized top. Coverage and mutants give no
figure while ``budget`` fails on the deferred-cell tile, as on main.

Not run or not changed
----------------------

* Nothing was routed.
* The workload slowdown of up to 15 cycles has no measured cause.
* One-pair seam jobs that each open their own stream, and seam round trips
  longer than 11 cycles with every start buffer holding a seam job, are not
  bounded by the derivation, and no tile of the bench holds them.
* The deferred-cell tile (W4) still misses the bound.
