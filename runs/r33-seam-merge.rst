Seam merge under the sweeps
===========================

The specification's table gave the seam merge max(Q - 128, 0) cycles after
the sweeps, from the labels of the second-last sweep on, but the RTL started
the merge only after the last sweep and read every edge label again, its own
from the label rows and the east one through the seam server. On the zigzag
seam tile the merge took 406 cycles after the sweeps for 381 unions, and on
the root-query tile 405. The phase lengths below come from
``tb/checks/phase_lengths.sv`` compiled beside the bench in Verilator
(``--binary --timing``, the bench's files and the kit's cell models), run as
``clu_tb +test=NAME +period_ns=1.25`` from the project root. Before is commit
``c9939d8``, after is this branch's last commit.

Change
------

The sweep now hands every edge label that it changes to the merge at
write-back, column 15 to its own merge and column 0 across the west seam on
new ``lab_`` ports. The merge keeps both edge columns in flops, marks each
seam link whose label changes, and sends a marked link from the copies. The
table unites from the start of SWEEP, and the top's table clock gate is open
in SWEEP. The merge no longer reads the label rows, so the seam server's
label reads and the request kind bit were taken out.

The first version sent a link on every change. That kept the zigzag and
root-query tiles' merges at the 9 cycles of the phase change, but each stale
union hung the old root under the new label, and a label that fell in every
sweep left a chain as deep as the sweep count. A measurement tile of 64 late
edge labels on each seam (eight-cell chains ending at every edge cell of
stripes 0 to 2, 381 seam pairs, eight sweeps and 2,087 pairs in one stripe
by the model's count, so just outside the conditions, written by a script in
the build folder and not committed) then took 493 merge cycles after the sweeps against
406 before, and the bench's bars tile (16 sweeps) 316 against 119. A link is
now held until a whole later pass of the sweeps has left the labels of its
group of eight rows as they were, and every link is free from MERGE on. A
version that judged each row alone gave the same figures within seven cycles
and cost about 1,100 more cells.

Derivation of the row
---------------------

Within the conditions the last label change comes in the second-last sweep.
A group of rows is quiet once the last sweep has passed its last row and
three cycles more, so the group of rows 0 to 7 is free 52 cycles before the
sweeps end. From then on every link that the merge takes is final, and at
most 20 older pairs are still in flight (the read and filter stages and four
credits for each of three seams, and the table's next and current union). At
one union a cycle the merge therefore ends within Q + 20 - 52 = Q - 32 cycles
of the sweeps, 538 at Q = 570. The table's row had counted 448 from the
labels of the second-last sweep, which the RTL never met, and with this row
the table adds up to 9,355 cycles. A merge that fits beside ID fill's row of
528 cycles for a stripe of waiting points would have to unite about 2.2 pairs
a cycle, more than two single-port table macros can write.

Phase lengths and tile cycles
-----------------------------

==========================================  ===========  =============  ===============
tile (run, tile)                            MERGE        IDFILL         tile
==========================================  ===========  =============  ===============
zigzag, eight sweeps (budget 0)             406 / 9      388 / 710      8,650 / 8,575
zigzag, lattice.hex tile 2 (budget 3)       406 / 9      424 / 705      8,726 / 8,610
zigzag, one sweep (budget 2)                406 / 411    304 / 308      1,760 / 1,769
root queries, budget.hex tile 1 (budget 5)  405 / 9      516 / 713      8,774 / 8,575
short lists (budget 4)                      9 / 9        618 / 618      8,444 / 8,444
900-point cell (budget 6)                   9 / 9        1,044 / 1,044  8,870 / 8,870
findings.hex tile 0 (cases 10)              328 / 14     312 / 390      2,107 / 1,871
findings.hex tile 1 (cases 11)              708 / 703    297 / 300      5,396 / 5,394
findings.hex tile 3 (cases 13)              147 / 134    198 / 174      2,057 / 2,020
bars across the seams (table 8)             119 / 9      282 / 359      3,094 / 3,061
east counts, row bits at 0 (seams 6)        33 / 25      533 / 635      6,953 / 7,047
lattice (seams 0)                           93 / 48      143 / 177      2,345 / 2,334
workload tile 0                             33 / 9       567 / 579      8,337 / 8,325
workload tile 1                             27 / 9       564 / 580      8,370 / 8,368
workload tile 2                             41 / 9       548 / 584      8,300 / 8,304
workload tile 3                             45 / 9       554 / 592      8,262 / 8,264
late seam labels (measurement tile)         406 / 337    1,043 / 1,043  6,383 / 6,314
==========================================  ===========  =============  ===============

The merge now ends with the sweeps wherever the seam labels settle early, but
the tiles gain less than the merge lost, because ID fill's walks had run under
the old merge and now come after the sweeps: the zigzag tile's MERGE and IDFILL
together fell from 794 to 719 cycles. ID fill's switch between defer mode and
catch-up depends on when the table opens, which is now about 9 cycles into
ID fill, and on the east-counts tile that cost 94 cycles. Tiles of one sweep
gain nothing, since no later pass can find their links quiet, and their
unions run after the sweeps as before.

Results
-------

The whole bench passes on the RTL but ``budget``, which gives the right IDs
and fails only on its listed misses (zigzag 8,575, lattice.hex tile 2 8,610,
root queries 8,575, 900-point cell 8,870). The runs ``random`` and ``seams``
also passed with seeds 2 to 7. ``make ci NUM_CORES=2 SIGNOFF_JOBS=2`` on
commit ``cbf46c1`` ended with exit 0 after 21 minutes:

.. code-block:: text

   check_placed: clu_stripe passed
   check_floorplan: clu_stripe passed
   equivalence: clu_stripe passes in 25 s
   scan shift: all 8 chains pass, 11898 flops, 4528 shift cycles
   xcheck: passes, no unknown control output in 634 samples over 649 core cycles
   clu_stripe  PASS lock, design    OPEN bench 14 of 15 (budget)
   clu_top     PASS lock, design    OPEN bench 14 of 15 (budget)
   clu_stripe  OPEN coverage 1 of 2, mutants 0 of 1 (both stop at the budget run)
   clu_top     OPEN coverage 1 of 2, mutants 0 of 1 (both stop at the budget run)
   clu_stripe  early: PASS lock, placement, exceptions, constrained, sdc
   clu_top     early: 4 passed

Coverage and mutants stay open for the same reason as on the freeze, so no
mutant figure was obtained for the new merge.

Synthesis gives 45,361 stripe cells (42,799 before, 11,898 registers against
10,684), under the ceiling of 48,000. The edge label copies are 1,280 of the
new registers. The placed stripe stands at 54.35% against 51.72%, so the
routed stripe will exceed the floorplan check's 55% and the outline must grow
by about 5%. At placement the merge's worst endpoint has 132.5 ps of slack at
the slow corner. The stripe's worst path, in the lane (``s4_hit`` to the next
job's differences), moved between +88.5 and -59.1 ps across four placements
of nearly the same netlist and stands at -59.1 ps on the last one, within 5%
of the period. The placed netlist is equivalent to the RTL.

Not run: routing, the whole sign-off, gate-level simulation, and the power
loads, whose SWEEP activity now includes the table.
