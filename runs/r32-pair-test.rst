Pair test: parked rows and chunk changes
========================================

The specification's pair-test row allows ceil((P - J) / LANES) + J + 40 cycles,
2,088 at one lane. Run r28 left two zigzag tiles over the tile bound with
pair tests well above that row, and the budget review showed two more causes
(W5, W6). The causes were counted cycle by cycle with probes bound into
``stripe_pairs`` and ``stripe_lane`` of a Verilator build of the bench with
``tb/checks/phase_lengths.sv`` (neither probe is committed). Each probe sorts
every cycle of the phase: a job handed to the lane, a job refused by the lane,
the window full, waiting for head words or label rows, and on the lane side a
pair issued or the reason none was.

Cause
-----

Zigzag tile of the ``budget`` run, stripe 1 (the other west stripes are alike)
on c9939d8:

::

   PROBE u_stripe1.u_pairs cycles 2185 handed 324 refused 167 window 1672 heads 0 load 4
   LPROBE u_stripe1.u_lane issued 2025 idle_shortwait 125 slotfill 3 slotouter 10

For 1,672 cycles the scheduler had formed every job it could and the window was
full: the mask row was row 20, whose 1,681-pair job was running, and the
scheduler may run only six rows ahead of the mask row. The short seam jobs of
rows 26 to 63 therefore ran only after the long job, alone, and their stream
round trips were exposed (125 cycles with jobs in the start buffers and no
pair ready).

The 682-by-3 job of ``review2`` tile 7 (its inner list the 682-point cell,
because both counts read 3) spent two cycles at each of its 170 chunk changes,
OUTER_START and the walker's first read. Across the seam (tile 8) every chunk
opened its own stream of the three-point outer list after the previous chunk's
last pair.

Changes
-------

#. Parked row (00d739e). When the window is full and the mask row still has
   jobs out, the scheduler copies that row's and the previous row's pair bits
   out of the ring, skips both of its mask words in order, and writes them from
   the copies when the row's last result arrives. One row is parked at a
   time. Zigzag pair test 2,198 to 2,111 cycles.
#. Early outer walk (92f05e7). A slot whose spare half is ready and whose
   walker is free starts the outer list again behind the current chunk, and
   stays in RUN at the chunk change. The first build hung in the ``cases`` run:
   the walker's ``go`` was forced in its start cycle, so a read went out with
   the outer queue full and a point was lost. The walker now reads in that
   cycle only when the queue has room. 682-by-3 job 2,422 to 2,137 cycles,
   across the seam 3,961 to 2,656.
#. Four-point outer queue (e89aa70), and a slot asks for the next chunk's
   stream as soon as it knows a next chunk follows rather than once the spare
   half is filled. Across the seam 2,656 to 2,316.
#. Next stream asked in the cycle the open stream delivers its last point
   (3ff8ea5). A stream of n points then takes R + n - 1 cycles (R = 10 here,
   from request to first point), which fits the 12 pairs of a three-point
   chunk. Across the seam 2,316 to 2,146.

Two further attempts were measured and not kept. Keeping two streams requested
ahead of the current chunk changed nothing (2,316 before change 4), because
the slot's single open stream, not the request time, set the pace. Writing the
head words from a re-read label row so that the scan need not wait for them
(patch kept outside the repository) gained 18 cycles on the 682-by-3 job but
cost 23 on the short-list tile, whose head words then finished after its last
pair; the scan still needs two cycles for a row without jobs, one for the
label read and one for the load.

Results
-------

Phase lengths come from the Verilator build of the bench with
``tb/checks/phase_lengths.sv``, run as ``clu_tb +test=NAME +period_ns=1.25``,
seed 1. The pair test is the longest of the four stripes. P is the count of
boundary pairs in the largest stripe, the model's where the case file gives it
and the bench's otherwise.

===============================================  ======  ======  ======  ======  ======  ======  ======
tile (run)                                       P       pair test                          tile
-----------------------------------------------  ------  ------------------------------  --------------
\                                                \       before  1       2, 3    final   before  final
===============================================  ======  ======  ======  ======  ======  ======  ======
zigzag, 2,025 pairs (``budget`` tile 0)          2,025   2,198   2,111   2,102   2,102   8,650   8,554
zigzag, ``lattice.hex`` tile 2                   2,047   2,238   2,181   2,182   2,182   8,726   8,670
short lists, ``budget.hex`` tile 0               2,048   2,159   2,159   2,159   2,159   8,444   8,444
root queries, ``budget.hex`` tile 1              2,048   2,195   2,195   2,195   2,195   8,774   8,774
largest cell, ``budget.hex`` tile 2              2,048   2,159   2,159   2,159   2,159   8,870   8,870
682-by-3 job, ``review2`` tile 7 (``cases``)     2,046   2,422   2,307   2,137   2,137   4,087   3,802
682-by-3 job across a seam, ``review2`` tile 8   2,046   3,961   3,846   2,316   2,146   5,625   3,810
two touching 45-point cells (``seams``)          2,025   2,242   2,127   2,116   2,116   7,999   7,873
workload tile 0 (``workload``)                   n/a     2,207   2,198   2,171   2,170   8,337   8,300
workload tile 1                                  n/a     2,249   2,237   2,211   2,212   8,370   8,333
workload tile 2                                  n/a     2,181   2,181   2,149   2,156   8,300   8,275
workload tile 3                                  n/a     2,133   2,133   2,101   2,103   8,262   8,232
===============================================  ======  ======  ======  ======  ======  ======  ======

Column 1 is change 1 alone, the column "2, 3" is e89aa70 (on ``review2`` tile 8
change 2 alone gave 2,656), and final is 3ff8ea5. Every other tile of the
``cases``, ``seams`` and ``workload`` runs kept its IDs.

The zigzag tiles now miss the bound by 30 and 146 cycles (8,554 and 8,670
against 8,524). Their pair tests are still 37 and 95 cycles over P + 40. The
probes on 3ff8ea5 show where:

::

   zigzag     PROBE cycles 2089 handed 324 refused 306 window 0
              LPROBE issued 2025 idle_shortwait 47 slotfill 3 slotouter 0
   lattice 2  PROBE cycles 2164 handed 325 refused 220 window 1597
              LPROBE issued 2054 idle_shortwait 94 slotfill 2 slotouter 1
   short list PROBE cycles 2142 handed 2039 refused 11 heads 41 load 10 other 27
              LPROBE issued 2052 idle_shortwait 7

In the zigzag tile the rest is short seam jobs waiting in their start buffers
for streams (47 cycles), review W6. ``lattice.hex`` tile 2 has two long jobs
(rows 10 and 20) out at once. The first is parked, the second holds the window
again, and the seam jobs below wait as before (94 cycles). The short-list tile
loses 78 cycles in the scheduler itself, at row changes and waiting for head
words and label rows. The root-query and largest-cell tiles miss in the merge
and ID fill, which this run did not change.

The 682-by-3 jobs now take P + 91 and P + 100 cycles. On e89aa70 the lane
issued a pair in every cycle of the job but six (2,046 pairs in the 2,052
cycles that tile 7's slot held it), and the rest is the scan before the job
and the end of the phase.

Synthesis and placement
-----------------------

``make place-stripe NUM_CORES=2`` on the outline of the freeze, read from
``3_place_report.log`` at the slow corner with scan flops, clock gates, 5%
derates and 38 ps of setup uncertainty. The c9939d8 cell count is r28's.

==============================  =========  =========  =========  =========
figure                          c9939d8    92f05e7    e89aa70    3ff8ea5
==============================  =========  =========  =========  =========
synthesized stripe cells        42,791     43,803     44,835     44,781
registers                       n/a        10,869     11,067     11,067
placed cells                    n/a        47,626     48,544     48,323
placed cell area (um2)          n/a        7,844.7    7,987.0    7,989.6
utilization                     n/a        52.40%     52.97%     52.98%
worst setup slack (ps)          n/a        +44.2      +25.7      +68.0
==============================  =========  =========  =========  =========

The synthesized count stays under the ceiling of 48,000 cells. On 3ff8ea5 the
worst path runs from the pair scheduler's ``mask_row`` through the mask word's
row select and the parked-row mux to the count/base write data (+68.0 ps).
On e89aa70 the worst path was ID fill's occupancy read (+25.7 ps), outside the
changed units. Synthesis's own estimate on 3ff8ea5 puts its latest path in the
lane's pipeline (``s4_tag`` to ``s1_dy``) with 33 ps to spare. Nothing was
routed.

Sign-off and checks
-------------------

On 3ff8ea5, ``signoff run signoff/clu_top.toml --only design,bench -j 2`` and
the same for ``signoff/clu_stripe.toml`` pass design (14 of 14) and 14 of 15
bench runs. ``budget`` gives the model's IDs and fails only on its listed
tile-time misses: zigzag 8,554, ``lattice.hex`` tile 2 8,670, root queries
8,774 and the largest cell 8,870. The workload figure is 8,333 cycles (8,370
in r28). All twelve bench runs also pass in the Verilator build, apart from
the same four misses.

``make ci NUM_CORES=2 SIGNOFF_JOBS=2`` ran to its end on 3ff8ea5: the placed
stripe is proved equal to the RTL (22 s), all eight scan chains shift (11,067
flops), the four-state check passes, and the early runs pass on the placed
stripe and the synthesized top. Coverage and mutants have no figure there
while ``budget`` fails, as before. On 5a722d2, which changes only a comment of
3ff8ea5, and with an uncommitted copy of the stripe's
configuration that adds ``+activity`` to ``budget``, lines reach 99.89% and
branches 99.81%, and the mutant check catches 28 of 30 drawn and 18 of 20
control mutants. None of the four survivors lies in the changed code (egress's
last address, the seam server's walker count, the merge's ``asked_valid`` and
the west request register of ``clu_stripe``). The uncovered points are both in
the lane's slot sequence and new with this change: a chunk change without an
early outer walk or stream (the spare half filled in the cycle of the chunk's
last pair, or the next stream not granted by then), and a chunk that ends
while the spare half is still filling. Both can occur, the second only with a
bank refused, and no tile of the bench reaches them.

Not run or not changed
----------------------

* Review W6 has no full-size tile yet, and its cause (start buffers waiting
  for seam streams) was not changed.
* The scan's wait for head words and label rows (up to two cycles a row) is
  not hidden. A tile whose pairs lie in its last rows loses up to about 128
  cycles to it.
* Seam round trips R longer than 10 cycles (a neighbour's seam server busy
  with other streams) again cost a cycle at each chunk change of a
  three-point outer list across the seam. No tile exercises that.
* Bank conflicts between the early outer walk and other requesters are
  excluded by the budget's conditions and were not counted.
* Nothing was routed. The two uncovered points above have no tile yet.
