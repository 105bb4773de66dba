List entries for ID fill
========================

The largest-cell tile of ``budget.hex`` (a 900-point cell last in its
stripe's row order, eight sweeps, 4,096 points) took 8,870 cycles against the
bound of 8,524. Its phase lengths, from ``tb/checks/phase_lengths.sv`` bound
into a Verilator build of the bench and run as ``clu_tb +test=budget
+period_ns=1.25``, put the whole miss in ID fill::

  PHASE tile 6 sweep 525
  PHASE tile 6 merge 9
  PHASE tile 6 idfill 1044
  PHASE tile 6 egress 1033

A list is walked from its head by one walker, so the 900 points took 900
cycles after a merge of nine. The short-list tile, with the same ingest, pair
test, sweeps and egress, needs 618 cycles of IDFILL, so this tile was 426
cycles over what its other stripes allow.

Change
------

Ingest now records list entries (*Ghaghara-CLU specification*, List
entries). Four trackers count the points beyond a cell's third, and a cell
that misses takes over the least counted tracker at its count plus one. A
point whose count reaches a multiple of 128 is an entry. Bit 62 of its word
is set, and its cell and slot go into a table of seven. ID fill gives each
entry a walker of its own, and a walk stops at a marked point without
writing it back. The crossbar keeps the
mark through the write-back, because an earlier version cleared it with the
ID and a later walk then followed the ID as a slot (the ``budget`` run hung in
``lattice.hex`` tile 2). Egress drops the mark.

Entries first took the cell's ID when the row pass handed the cell out,
which in this tile was 143 cycles after ID fill started (226 now that the
entries' walks take walkers from the cell queue earlier). A reader now fetches
each entry's label row, and the row of its first cell, at the start of ID
fill, and an entry whose first cell has no seam flag starts within four
cycles. The segment bound of 258 points and the row of 528 cycles are
derived in the specification's sections List entries and Cycle budget.

==  ===========================================================  =========
#   change                                                       tile 6
==  ===========================================================  =========
0   before (main, ``c9939d8``)                                   8,870
1   entries every 64 counts, 15 entries, hand-out by row pass    8,449
2   entries every 128 counts, seven entries                      8,488
3   entry labels read at the start of ID fill                    8,444
4   entry table read by one-hot compare                          8,444
==  ===========================================================  =========

Change 2 gave back 39 cycles of change 1 for 986 fewer synthesized cells,
with the same segment bound within three points, and change 3 took more
than that back. With it the tile is bound by its other stripes, whose ID
fill matches the short-list tile's 618 cycles. Change 4 only keeps the
entry table's reads from passing its seventh place (see Timing and size).

Phase lengths
-------------

Before is commit ``c9939d8``, after is this branch's last RTL commit, both
from the same build of the bench. IDFILL is the sequencer's phase after the
merge.

===========================================  ==========  ===============  ===============
tile (run, tile)                             MERGE       IDFILL           tile
===========================================  ==========  ===============  ===============
zigzag, eight sweeps (budget 0)              406 / 406   388 / 366        8,650 / 8,628
zigzag, ``lattice.hex`` 2 (budget 3)         406 / 406   424 / 403        8,726 / 8,705
short lists (budget 4)                       9 / 9       618 / 618        8,444 / 8,444
root queries (budget 5)                      405 / 405   516 / 516        8,774 / 8,774
largest cell, 900 points (budget 6)          9 / 9       1,044 / 618      8,870 / 8,444
``review.hex`` 1, 900-point cell (cases 7)   8 / 8       1,032 / 605      2,619 / 2,192
``review.hex`` 0 (cases 6)                   9 / 9       1,026 / 524      3,589 / 3,087
``review2.hex`` 7 and 8 (cases 26, 27)       8, 9        710 / 368,       4,087 / 3,745,
                                                         708 / 366        5,625 / 5,283
workload tile 0                              33 / 33     567 / 551        8,337 / 8,321
workload tile 1                              27 / 27     564 / 560        8,370 / 8,366
workload tile 2                              41 / 41     548 / 543        8,300 / 8,295
workload tile 3                              45 / 45     554 / 548        8,262 / 8,256
===========================================  ==========  ===============  ===============

Every other tile of ``budget`` and ``cases`` kept its figures. The two
quarter-load tiles of ``workload`` moved in the pair test (694 to 664 and 682
to 671 cycles) with the same ID fill, as they did in r24, because their
points come from the bench's random sequence.
In the largest-cell tile the stripe with the 900-point cell has seven entries
and ends ID fill 578 cycles after the merge; the phase ends at 618 with the
other stripes.

Results on the bench
--------------------

``signoff run signoff/clu_top.toml --only design,bench -j 2`` and the same on
``signoff/clu_stripe.toml``::

  PASS  design       14 of 14 items passed
  OPEN  bench        14 of 15 items passed
          fail run/test=budget: BENCH FAIL, after: [10934000] ERROR MISS tile 0
          zigzag seams, eight sweeps, 2,025 pairs took 8628 cycles, budget 8524
  figures: bench_tile_cycles=8366

The ``budget`` run gives the right IDs in every tile and misses the bound
only on the zigzag tiles (8,628 and 8,705) and the root-query tile (8,774).
The largest-cell tile meets it with 80 cycles to spare.

Timing and size
---------------

==============================================  ===========  ===========
figure                                          before       after
==============================================  ===========  ===========
synthesized stripe cells                        42,799       43,786
stripe registers                                10,684       11,031
placed stripe cells                             46,291       47,498
placed cell area                                7,677.7 um2  7,939.1 um2
placed worst setup slack, slow corner           +82.0 ps     +66.4 ps
synthesized ``stripe_ingest`` alone             1,651        2,255
synthesized ``stripe_idfill`` alone             8,146        8,943
==============================================  ===========  ===========

Both columns come from ``make place-stripe NUM_CORES=2`` (the report of
``scripts/report_placed.tcl``), the before column from an export of commit
``c9939d8`` built the same way, which gives 42,799 cells against r28's 42,791.
The units alone were synthesized with the same script and a 1,250 ps clock.

The worst placed path after the change lies in the sweep
(``u_sweep.min1_b`` to ``u_sweep.min2_changed``). ID fill's worst is +66.7 ps,
from ``u_idfill.next_deferred`` through the row pass's next-row choice and
the occupancy row multiplexer into ``u_idfill.query_occ``, a path that this
change leaves as it was (+90.0 ps before). A first placement of change 3,
with the entry reader's row chosen after the row pass's read row, put that
path at -114.3 ps. The reader's row is now chosen beside the query scan's,
ahead of the row pass's multiplexer, which gave +7.8 ps. With change 4 the
paths that start or end in ingest have +119.1 ps (into a bank's address)
and +188.4 ps (a tracker count).

Change 4 cost 79 cells in ``stripe_idfill`` alone (8,864 to 8,943), but the
stripe's count went from 43,793 to 43,786. A version of it that selected
by a chain of compares gave 44,498 cells and +32.6 ps, 94 cells more in the
unit alone, so the stripe's count moves by several hundred cells with small
changes of the netlist. The routed die over content should come to about
1.90 at the present die, against 1.89 to 1.96, from the placed growth of
261.4 um2.

The ID path after the merge
---------------------------

Resolving waiting IDs on the egress path needs a table of 128 answers with
four read ports. ``answer_table``, a model of it written for this count
alone and not kept (128 entries of 12 bits, one write port, four registered
read ports), synthesizes to 5,186 cells with 1,600 flops. With 43,786 cells
the stripe would hold 48,972, over the 48,000 ceiling before the query
numbers reach the walks, so the path was not built. It could fit only if the
row pass's defer and catch-up modes and the root area, which it would make
unneeded, free about 1,000 cells or more of ``stripe_idfill``'s 8,943. That
was not tried.

New logic exercised
-------------------

Sign-off's coverage gives no figure while ``budget`` fails, so the new
branches were counted by a probe bound into the same Verilator build, over
every run of the bench but ``budget`` (whose failing end skips the count).

==========================================================  =======
event                                                       count
==========================================================  =======
counted points                                              96,415
tracker takeovers of a counted cell                         45,411
entries made (a full table of seven in ``cases``)           364
entry labels read through the first cell's row              118
entries ready from the early read                           303
entries left to the row pass by a seam flag                 34
walks that stopped at a marked point                        322
==========================================================  =======

Every run but ``budget`` passed in this build.

Checks run and not run
----------------------

``make ci NUM_CORES=2 SIGNOFF_JOBS=2`` passed on commit ``ee7af9e`` in 19 min
50 s: the placed checks, the floorplan check, equivalence of the placed
stripe (``EQUIVALENT``), scan shift through all eight chains (11,031 flops),
the four-state check, lock, design and bench at both levels (``budget``
open on its listed misses), coverage and mutants (open for the same reason)
and the early runs on the placed stripe and the synthesized top. Commit
``9a559ec`` changes only comments, and on it ``make place-stripe`` gave the same
43,786 cells and +66.4 ps, equivalence passed again, and ``design,bench``
gave the figures above at both levels.

Gate-level simulation, coverage and mutants outside sign-off, routing and
sign-off timing were not run. The reference model's cycle estimate still
walks a list from its head, and the bench and the model were not changed.
