Pair test on short and seam jobs
================================

r21 left the pair test far above its budget of M + 40 cycles on two kinds of
tile. The causes were found with counters bound into the lane and the pair
scheduler of a bench copy (not committed).

* Short jobs. In the lattice tile (``lattice.hex`` tile 0, 674 one-pair jobs
  a stripe) the scheduler had a job ready in every cycle but could hand it
  over in only 674 of 1,883. A lane took at most one job every two cycles,
  because its waiting register was freed only in the cycle after a slot took
  the job. It also held at most four jobs, and a job keeps its tag for about
  ten cycles (waiting register, inner read, outer read, four pipeline stages,
  result), so a lane could not pass 0.4 jobs a cycle. Each slot spent four
  cycles on a one-pair job (FILL, swap, OUTER_START, RUN).
* Seam jobs. In the zigzag tiles each seam job opened its own stream and
  waited about ten cycles for the first beat, and the lane and the seam unit
  had one stream at a time. The west stripes spent 1,900 cycles of the
  3,659-cycle pair test with a stream open.

Attempts
--------

Attempt 1 (kept, both causes). A lane now has four start buffers in front of
the waiting register and eight tags, and the scheduler passes the outer
list's count with each job. A job whose two counts are 1 or 2 (so both lists
are known exactly) is short. It reads its points into its start buffer, local
lists through two new start walkers on two more bank ports and a neighbour's
list through a seam stream opened as soon as the job arrives, and its pairs go
to the pipeline from the buffer without a slot. Longer jobs go on to the
waiting register and the slots as before. The seam unit keeps up to four list
streams in flight and returns them in order, and its serving side keeps each
request's start and count. A slot whose job hits leaves its stream in the
order, and the lane reads out the rest and drops it. Walker starts stay
decided from registered state, and the one-cycle list step is unchanged.

Its first build picked the start buffers in index order. The workload's pair
test then grew from 2,143-2,267 to 2,213-2,361 cycles, because a long job
could wait in a buffer while younger ones went to the slots, and its row held
the scheduler's six-row window. Moving a long job straight to a free waiting
register gained little (2,196-2,359). Serving the buffers oldest first, from a
four-by-four age matrix, brought the workload to 2,126-2,255. Three start
buffers in place of four were measured and not kept: the lattice tile's pair
test rose from 1,107 to 1,395 cycles, the zigzag seam tile's from 862 to 1,167
and seam_budget's from 2,538 to 2,810.

Attempt 2 (short jobs, not kept as built). A start buffer took a new job in
the cycle its job issued its last pair, and the scheduler gave a tag out again
one cycle sooner. The seam tiles gained (seam_budget 2,538 to 2,481, zigzag
862 to 796), but the lattice tile lost (1,107 to 1,176) and so did a full tile
of one-pair jobs (2,956 to 3,140), with the reuse alone causing the loss. With
the buffers full, the two start walkers read the two cells of one job in the
same cycle, and the two cells of an S job share a bank. The outer walker was
refused its bank in 963 cycles against 625 before.

Attempt 3 (short jobs, kept). The jobs of a one-point cell follow each other
with that cell as their inner list, so the inner walker read one point up to
four times in a row. A job whose inner list is one local point now takes it,
when it enters its start buffer, from the inner walker if the walker is
reading or delivering it, or from the last one-point list it delivered. The
match is made on the job's fields and the walker's registers, off the walker
start. With the reads gone, attempt 2's buffer reuse and earlier tag release
pay and are kept on top. The scheduler now also holds a row's mask word while
a registered result of that row is still to set its link bit, because the tag
is free by then.

Attempt 2 (seam jobs, kept). The serving side handled one stream at a time
(head read, capture, walk start, read), four cycles for a one-point stream. It
now reads the next request's head while the current stream is walked and
starts its walk as the last read of a counted list goes out, two cycles a
one-point stream. The zigzag seam tile went from 796 to 749 cycles and
seam_budget from 2,481 to 2,435.

Attempt 3 (seam jobs, kept). A one-point cell of the neighbour's edge is the
remote list of the E', SE' and NE' jobs of three rows, and each opened a
stream of its own, so the zigzag tiles streamed every edge point three times.
The lane now keeps the last two one-point lists delivered with their rows. A
short job takes its remote point from there, or waits for an open stream of
the same row, and opens no stream of its own. The zigzag seam tile went from 749
to 481 cycles, seam_budget from 2,435 to 2,202 and the full tile of one-pair
jobs from 2,369 to 2,261.

Results
-------

Phase lengths come from the bench built as the sign-off builds it in
Verilator, with ``tb/checks/phase_lengths.sv`` bound to the sequencer, seed 1.
Before is the RTL of 7902b5d, which d5877a9 keeps unchanged, attempt 1 is
1f9b81b and final is 46e3d78. Every figure is in core cycles, and the pair
test is the longest of the four stripes.

============================================  ======  =========  ======  ======  ======
tile (run)                                    pair test                     tile
--------------------------------------------  -------------------------  --------------
\                                             before  attempt 1  final   before  final
============================================  ======  =========  ======  ======  ======
workload tile 0 (``workload``)                2,211   2,203      2,203   8,341   8,333
workload tile 1                               2,267   2,255      2,255   8,388   8,376
workload tile 2                               2,220   2,184      2,184   8,348   8,312
workload tile 3                               2,143   2,126      2,132   8,276   8,265
lattice, ``lattice.hex`` tile 0               1,896   1,107      897     3,204   2,205
zigzag seams, ``lattice.hex`` tile 1          2,122   862        481     4,007   2,366
zigzag, 2,047 pairs, ``lattice.hex`` tile 2   3,512   2,541      2,251   10,485  9,224
zigzag, 2,025 pairs (``seam_budget``)         3,659   2,538      2,202   10,632  9,175
lattice, 720 pairs (``seams``)                2,273   1,260      984     3,653   2,364
two touching 45-point cells (``seams``)       2,300   2,300      2,300   8,057   8,057
``dense.hex`` tile 0 (``seams``)              2,300   2,300      2,300   2,584   2,584
``dense.hex`` tile 1                          2,300   2,300      2,300   2,648   2,648
``dense.hex`` tile 2                          1,023   1,004      1,003   1,873   1,853
full tile of one-pair jobs (own, below)       5,845   2,956      2,261   9,851   6,267
============================================  ======  =========  ======  ======  ======

The short-list tiles of ``budget.hex``, written on another branch (``tiles``
at 77216fd), arrived at the end of this run. They were played by the
``seam_budget`` run with ``+cases`` from a folder outside the repository, on
7902b5d and on 46e3d78, and every ID matched:

=================================================  ======  ======  ======  ======
tile of ``budget.hex``                             pair test       tile
-------------------------------------------------  --------------  --------------
\                                                  before  final   before  final
=================================================  ======  ======  ======  ======
0, short lists, 2,048 pairs in jobs of one or two  5,228   2,256   11,514  8,542
1, root queries, 128 flagged components a stripe   6,473   2,259   13,256  9,042
2, largest cell, 900 points                        5,228   2,256   11,940  8,968
=================================================  ======  ======  ======  ======

Tile 0 misses the bound of 8,524 cycles by 18, with its pair test 168 cycles
over M + 40 = 2,088 (the bench counts 2,052 pairs in its largest stripe).
Tiles 1 and 2 miss in the merge and ID fill, which this run did not change.

Before ``budget.hex`` was there, a tile was generated with the reference model
into a folder outside the repository and played the same way: 2,752 one-point
cells (all 16 columns of 43 rows in every stripe, 14 groups of three rows and
one more), no pair within the distance, 2,032 one-pair jobs in the largest
stripe and one sweep. Its pair test is 2,261 cycles against M + 40 = 2,072.

``signoff run signoff/clu_stripe.toml --only lock,design,bench -j 4`` passes
lock, design and 14 of 15 bench runs on 46e3d78, and so does the top's
configuration. ``seam_budget`` gives correct IDs and misses only its tile time
(9,175 cycles against 8,524), as listed. ``signoff run --early`` on the placed
DEF of a664f8a passed its placement, exceptions, constraint and SDC checks.
Coverage and mutants have no figure while that run fails. With an uncommitted
copy of the configuration that adds ``+activity`` to it, lines and branches
reach 100% and ``uncovered.txt`` is empty. The serving state machine and its
coverage exclusion are gone. On the same copy the mutant check passes with 28
of 30 drawn and 18 of 20 control mutants caught. Two survivors lie in the
changed files. One inverts a bit of ``left == 3'd1`` in the seam server's
walker. Every counted stream ends at its list's end, so that mutant only
delays the start of the next stream, and no run holds the serving rate. The
other inverts the enable of the west request's input register in
``clu_stripe``, which the neighbour's held request fields hide. The other two
survivors are in ID fill and egress.

Synthesis and placement
-----------------------

``make place-stripe NUM_CORES=4`` on the outline of d5877a9 (die 22,950 um2),
read by ``scripts/report_placed.tcl`` at the slow corner with scan flops,
clock gates, 5% derates and 38 ps of setup uncertainty:

==============================  =========  =========  =========  =========
figure                          d5877a9    attempt 1  a664f8a    final
==============================  =========  =========  =========  =========
synthesized stripe cells        36,050     39,473     39,926     40,796
registers                       9,116      10,315     10,383     10,494
placed cells                    39,382     43,009     43,437     44,545
placed cell area (um2)          6,463.4    7,212.3    7,285.3    7,429.0
utilization                     51.60%     54.97%     55.29%     55.94%
worst setup slack (ps)          +9.7       -66.9      +65.5      +5.3
total negative slack (ps)       0          -1,620.2   0          0
==============================  =========  =========  =========  =========

The worst paths of all four layouts lie outside the changed units. On
d5877a9, attempt 1 and the final netlist they are ID fill's occupancy row read
(``row`` or ``state`` through the 64-to-1 row select of the occupancy map to
``query_occ``), about 25 levels long. On attempt 1 it stretched from (73.5,
98.8) to (43.6, 22.4) um, because ID fill's row register feeds both the
occupancy map in the west and ID fill's logic in the east:

::

   Startpoint: u_idfill.row[1]$_DFFE_PP_
   Endpoint: u_idfill.query_occ[13]$_DFFE_PP_
      -66.9   slack (VIOLATED)

On a664f8a the same path placed at +75.3 ps and the sweep set the worst slack
(+65.5 ps). On the final netlist it is the worst again at +5.3 ps
(``u_idfill.state[0]`` to ``u_idfill.query_occ[8]``). The lane's worst
endpoint there is +81.1 ps, a bank enable +71.5 ps, the count/base address
+32.7 ps and the pair scheduler +140.9 ps. That path of ID fill moved by about
140 ps between placements of nearly the same netlist, so it sets the stripe's
slack at placement, and one placement that meets it does not show that it
holds after the clock tree and routing. ``make check-floorplan`` and ``make
check-placed`` pass on the final layout.

The added area also moves the outline. Placed cell and macro area is now
12,345 um2, so the die of 22,950 um2 stands at 1.86 times its content before
the clock tree and repair, under the band of 1.89 to 1.96. The routed stripe
will fall further below it and above 55% utilization. The outline has not
been derived again here, and nothing was routed.

What is still missed
--------------------

* ``seam_budget``: the pair test is 2,202 cycles against M + 40 = 2,087. The
  tile's 41-point pair in row 20 is one job of 1,681 pairs, and its row holds
  the scheduler's window of six rows while it runs, so the jobs of the rows
  below wait until it ends. A deeper window (more pair rows) or a mask word
  that can be written again would let them run beside it. Not built. The
  tile also misses its time in the merge and ID fill, which this run did not
  change.
* Short lists: ``budget.hex`` tile 0 takes 8,542 cycles against 8,524, its
  pair test 2,256 against 2,088, and the generated tile 2,261 against 2,072.
  The start buffers, the tags and the scheduler's row changes (about 2.5
  cycles a row with no job to give) still limit them.
* Zigzag seam tile: 481 cycles for 316 pairs. A seam job whose row is not
  kept keeps its start buffer for the round trip of its stream, about ten
  cycles.
* The bank conflicts that the start walkers cause between themselves (both
  walkers, or a walker and a slot, in one bank) are not counted, although the
  budget's conditions exclude tiles with bank conflicts.

Row changes in the scheduler
----------------------------

The short-list tile of ``budget.hex`` (tile 0) still missed the bound by 17
cycles on 7db670d, with its pair test 2,256 cycles against M + 40 = 2,088. A
probe bound into ``stripe_pairs`` of a Verilator build (not committed) sorted
the cycles in which the job register was empty and no job was formed. In the
largest stripe 155 of the 2,243 cycles with the scheduler running were such
cycles, 79 of them waiting for a row's jobs to be formed and 50 waiting for
the row's two head words. Every row change cost two cycles: the row changed in
the cycle after its last job was dispatched, and its candidates were loaded in
the cycle after that. The lane stalled the job register in only 11 cycles.

Attempt 1 (kept, b383718). The row now changes in the cycle in which its last
job is dispatched, and the next row's candidates are formed from the
occupancy of the two label rows already held in the window and loaded in the
same cycle. The old load from the window stays for a row whose label rows have
not arrived. Cycles waiting for a row's jobs fell from 79 to 18, and those
waiting for head words rose from 50 to 74, because the head words of a row
could only be written once it was the current row.

Attempt 2 (kept). The head words are now written from their own row counter,
up to one row ahead, from the label row and occupancy in the window's second
place, and a row change waits only for its own row's head words. The empty
cycles of the largest stripe fell to 94 (24 forming, 70 head words).

Phase lengths come from the bench built in Verilator with
``tb/checks/phase_lengths.sv`` bound, as in the results above, run as
``clu_tb +test=NAME +period_ns=1.25``. Before is 7db670d.

=============================================  ======  =====  ======  ======  =====  ======
tile (run)                                     pair test              tile
---------------------------------------------  ---------------------  ---------------------
\                                              before  1      2       before  1      2
=============================================  ======  =====  ======  ======  =====  ======
short lists, ``budget.hex`` tile 0 (budget)    2,256   2,186  2,159   8,541   8,471  8,444
root queries, ``budget.hex`` tile 1            2,259   2,195  2,195   8,838   8,774  8,774
largest cell, ``budget.hex`` tile 2            2,256   2,186  2,159   8,967   8,897  8,870
zigzag, 2,025 pairs (``budget`` tile 0)        2,202   2,200  2,198   8,654   8,652  8,650
zigzag, ``lattice.hex`` tile 2                 2,251   2,242  2,238   8,739   8,730  8,726
lattice, ``lattice.hex`` tile 0                897     850    811     2,205   2,158  2,119
lattice, 720 pairs (``seams``)                 984     1,046  995     2,334   2,396  2,345
two touching 45-point cells (``seams``)        2,300   2,299  2,242   8,057   8,056  7,999
workload tile 0 (``workload``)                 2,203   2,206  2,207   8,333   8,336  8,337
workload tile 1                                2,255   2,253  2,249   8,376   8,374  8,370
workload tile 2                                2,184   2,181  2,181   8,303   8,300  8,300
workload tile 3                                2,132   2,135  2,133   8,261   8,264  8,262
workload, first quarter load                   656     680    694     2,618   2,642  2,656
=============================================  ======  =====  ======  ======  =====  ======

The short-list tile now meets the bound (8,444 against 8,524). Its pair test
is still 71 cycles over M + 40. The zigzag tiles barely moved, because their
cause is the 1,681-pair job that holds the scheduler's six-row window, and that
was not changed. The root-query and largest-cell tiles miss in the merge and
ID fill. The 720-pair lattice of ``seams`` lost 62 cycles with attempt 1 and
still 11 with attempt 2, and the first quarter-load tile of ``workload`` lost
24 and 38 cycles. In both, the probe shows the east stripe's lane refusing
jobs more often (137 cycles against 51 in the lattice), since jobs now arrive
at the lane sooner. That was not traced further.

``signoff run signoff/clu_top.toml --only design,bench -j 4`` passes design
and 14 of 15 bench runs on both attempts. The ``budget`` run gives the model's
IDs and fails only on the tile-time misses above (zigzag 8,650, ``lattice.hex``
tile 2 8,726, root queries 8,774, largest cell 8,870). All runs of the bench
also pass in the Verilator build. Coverage and mutants were not run.

``make place-stripe NUM_CORES=4``, read from ``3_place_report.log``:

==============================  =========  =========  =========
figure                          7db670d    1          2
==============================  =========  =========  =========
placed cells                    n/a        45,607     46,543
placed cell area (um2)          n/a        7,651.5    7,692.3
utilization                     n/a        56.94%     57.12%
worst setup slack (ps)          +42.0      +67.0      +25.8
==============================  =========  =========  =========

The worst paths of attempt 1 are in ID fill (``u_idfill.queue_out[2]`` to
``u_idfill.query_occ[4]``), as before. On attempt 2 the worst path runs from a
point bank's read data to another bank's address (``g_bank[2]`` to
``g_bank[0]``, the lane's one-cycle list step), which neither attempt changed.
No path of the pair scheduler is among the listed worst paths. The 7db670d
figure is the one measured on that commit before this work, and its other
figures were not read here. Nothing was routed.
