ID fill lookups by label
========================

With the faster union unit (r41) the V1 tile (``reading.hex`` case 0, tile 12
of the ``budget`` run) took 8,550 cycles against the bound of 8,524, and its
IDFILL phase 706 cycles. Stripes 1 and 2 finished ID fill 844 cycles after
their MERGE began, against 537 and 608 for stripes 3 and 0.

The figures come from the bench compiled in Verilator (``--binary --timing``,
the bench's files and the kit's cell models) beside
``tb/checks/phase_lengths.sv``, ``tb/checks/tile_trace.sv`` and a probe bound
into ``stripe_idfill``, run as ``clu_tb +test=budget +period_ns=1.25``. The
probe printed, for each cycle of stripe 1's ID fill on the V1 tile, the row
pass's state, mode and row, its cell masks, the cell queue, the idle walkers,
the walkers' bank requests and grants, the label and count/base port requests,
the answer queue and the root word reads and writes. It is kept in the build
folder and is not committed.

Cause
-----

The even rows of stripe 1 hold four cells, of which only the flagged first
cell at column 0 is left behind in defer mode. The odd rows hold eight cells
at columns 8 to 15, a flagged first cell at column 8 and seven cells of its
component. In catch-up each of those seven took a lookup cycle of its own to
copy the first cell's answer, and one more lookup cycle found the mask empty,
so an odd row took 13 cycles (label read, decision, answer, eight lookups, two
hand-out cycles) and an even row 4. No label or count/base port request of
the row pass was refused, and no root word was read, because every cell that
waited has its first cell in the same row.

::

   289 st=LOOK md=1 row=1 todo=fe00 occ=ff00 cand=0100 keep=ff00 q=4 idle=0
   290 st=LOOK md=1 row=1 todo=fc00 occ=ff00 cand=0100 keep=ff00 q=3 idle=0
   ...
   296 st=LOOK md=1 row=1 todo=0000 occ=ff00 cand=0100 keep=ff00 q=2 idle=0
   297 st=EMIT md=1 row=1 todo=ff00 occ=ff00 cand=0100 keep=ff00 q=2 idle=0
   PROBE_SUM tile 12 stripe 1: done at 842; gives 381 takes 381; walker idle 49.8%

Catch-up took 551 cycles over the 64 rows (64 label reads, 64 decisions, 64
answers, 256 lookups and 102 hand-out cycles). From row 3 on the cell queue
ran empty, and the walkers were idle in 49.8% of the stripe's ID fill cycles.

Change
------

A lookup cycle now settles every cell of the row that carries the label of
the lowest cell still to settle, since the label alone decides whether the
cell copies a first cell of the row, reads a root word or is passed over. The
row goes on to its hand-offs in the cycle that settles its last label, and
no longer spends a cycle on the empty mask. The cells keep the same IDs and
are handed out in the same order. Defer mode checks one label a cycle in the
same way.

============================  ======  ======  ===============  ============
attempt (commit)              IDFILL  tile    stripe 1 catch-  stripe 1
                                              up cycles        done
============================  ======  ======  ===============  ============
before (``16dd141``)          706     8,550   551              844
1, lookups by label           499     8,343   334              637
(``2c7d74c``)
2, rotating bank order for    489     8,333   not traced       not traced
the walkers (not committed)
============================  ======  ======  ===============  ============

Stripe 1's catch-up now takes 5.2 cycles a row (64 label reads, 64
decisions, 64 answers, 32 lookups and 109 hand-out cycles), and its walkers
are idle in 11.7% of its ID fill cycles. Stripe 0 ends ID fill at 614 cycles
(608 before) and stripe 3 at 537, so the tile is 181 cycles under the bound.

The second attempt was aimed at the ``seams`` tile 7 (below). The crossbar
grants each bank to the first walker that asks for it from a start that moves
on by one walker every cycle, instead of always from walker 0. It gained 10
cycles on the V1 tile and 11 on ``seams`` tile 7 (6,820 to 6,809), but five
tiles of the ``budget`` run got slower by 2 to 25 cycles (tile 3 8,404 to
8,412, tile 7 8,369 to 8,374, tile 8 8,184 to 8,186, tile 13 7,898 to 7,904,
tile 14 6,447 to 6,472), so it was dropped. It was run on the ``budget`` and
``seams`` runs only.

Other tiles
-----------

The whole bench was run as ``signoff run signoff/clu_stripe.toml --only bench
-j 3`` before and after the change, and these tiles changed. The ``random``
run and the stalled tile of the ``streams`` run draw their points and stalls
as the run goes, so their tiles differ in content and are not compared.

=============================================  ======  ======
tile (run)                                     before  after
=============================================  ======  ======
V1, 188 late seam pairs (``budget`` 12)        8,550   8,343
deferred cells (``budget`` 8)                  8,424   8,184
relinked seam (``budget`` 15)                  644     640
workload 0 (``workload``)                      8,281   8,275
workload 2 (``workload``)                      8,259   8,264
quarter load (``workload`` 4)                  2,661   2,629
quarter load (``workload`` 5)                  2,670   2,630
``seams`` 23                                   1,666   1,669
``cases`` 2, 3, 5, 8, 9, 10, 16, 17, 25        1 to 13 fewer
``table`` 8 (bars across the seams)            3,005   2,889
``table`` 12 (two answers taken together)      2,499   2,369
``table`` 9                                    2,672   2,665
``table`` 11                                   518     517
lite reset in ingest (``reset_lite`` 0)        9,514   9,495
``streams`` 13                                 10,396  10,372
=============================================  ======  ======

No tile of the ``budget`` run got slower. Workload tile 2 lost 5 cycles and
``seams`` tile 23 lost 3. On workload tile 2 stripe 1 sets the length. Its
walkers are busy in 96% of its ID fill cycles, and the row pass mostly waits
for room in the cell queue. The row pass began catch-up two cycles earlier
than before, yet the walkers ended 5 cycles later (562 to 567 cycles after ID
fill began). The difference lies in the order in which the walkers met in the
banks, which was not traced further, and it is left as it is.

The ``seams`` tile 7, whose IDFILL grew from 528 to 587 cycles with the faster
union unit, is unchanged at 6,820 cycles. Stripe 3 sets its length and ends ID
fill 603 cycles after it starts, with its four banks busy in 85% of those
cycles. The row pass hands out its last cell at cycle 270, and from cycle 488
one walker runs alone. That walker took a cell at cycle 34 and asked for a
bank in 566 cycles, but was granted only 129 reads, because the crossbar
grants the ID fill reads in fixed walker order and it was walker 8. Walkers 7
and 9 were granted 22 of 453 and 12 of 430, against 211 of 407 for walker 3.
Why the faster union unit moved the long walk to a high walker was not traced.

Bench
-----

All 15 items passed, and the twelve runs took 54 s in all.

Timing
------

Synthesis of the stripe (``make synth-stripe NUM_CORES=3``) gives 56,611
cells and 13,846 registers, against 56,180 and 13,846 for the same command
on ``16dd141``. Before repair, synthesis estimates a
worst slack of -166.5 ps, on the count/base macro's write data from the pair
scheduler, against -64.2 ps on ``16dd141``. Placement
(``make place-stripe NUM_CORES=3``) repairs it. The placed stripe has
61,480 cells at 51.2% utilization, a worst setup slack of +22.8 ps on a lane
path and a worst hold slack of +15.3 ps. The worst path of ID fill, at
+37.7 ps, runs from the row pass's cell mask through the lowest cell's label
to the next deferred row. Placement was not run on ``16dd141`` in this run,
and neither clock tree nor route was run.

::

   worst slack max 22.8
   worst slack min 15.3
   Startpoint: u_idfill.todo[11]$_DFFE_PP_
   Endpoint: u_idfill.next_deferred[0]$_SDFF_PP0_
            37.7   slack (MET)

Not run
-------

Gate-level simulation, coverage and mutants were not run on this change, and
the top was neither synthesized nor placed with it.
