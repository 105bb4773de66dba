Answer tokens and the ID path under the merge
=============================================

This change was built and measured on a copy of the RTL and is not in the
freeze at ``8bc3d69``, whose layout and sign-off are run r34. It makes the
specification's table add up (8,513 cycles, 11 under the bound), but it
grows the synthesized stripe from 56,180 to 63,890 cells and needs a die
about 8% larger, and the freeze already meets the bound on every tile of the
testbench. Its RTL is kept as ``r36-answer-path.patch`` beside this record,
written by ``git diff`` of ``rtl/`` from the freeze merge (``3ed65bd``) to
the change, and is not applied. Commit hashes below other than ``d289ffd``
and ``3ed65bd`` name steps of that copy.

On main (commit ``d289ffd``) the bench run ``budget`` missed the bound on
lattice tile 2 (8,533 cycles), the root-query tile (8,575), the
deferred-cell tile of ``bound.hex`` (8,738) and the tile with seam jobs at
every row end (8,718). The phase lengths put the first three misses in
IDFILL, which took 684, 713 and 1,111 cycles after a merge of nine. A point
of a flagged component could not be written before its first cell's answer
arrived, and the table answered only in IDFILL, so the row pass left those
cells behind and read their rows again in catch-up. On the deferred-cell tile
every row held such cells. The phase lengths below come from
``tb/checks/phase_lengths.sv`` compiled beside the bench in Verilator, run as
``clu_tb +test=NAME +period_ns=1.25`` from the project root.

Change
------

* ID fill numbers each flagged first cell in the query scan's order and
  writes that token, not the root, into every point of the component (bit 60
  marks it). No walk waits for the table, so all walks start with MERGE. The
  defer and catch-up modes, the answer queue and the root words went; the
  count/base words 128 to 255 now hold tokens.
* Egress keeps the answers in a table of 128 entries and replaces a token by
  its entry between the bank output and the ID port register.
* A resolved row moves into a hand-out buffer, so the next row is resolved
  while the walkers take the last one. A lookup resolves every cell whose
  token word is cached in one cycle, and a row's flagged first cells take
  their tokens in the decide cycle.
* The table's query walkers start in MERGE on the ports the unions leave
  free. Every union that writes goes to the stripes on ``spn_rs_union``,
  ``spn_rs_high`` and ``spn_rs_low`` in step with the answers, and the
  answer table replaces each entry equal to the child by the new root.

A first version registered the slot words before the lookup. That put one
more cycle into the ID credit loop, and egress on the workload tiles grew
from 1,033 to 1,055 cycles. The lookup now works on the bank's output.

Phase lengths and tile cycles
-----------------------------

The branch was started from ``d289ffd`` and merged with main at ``3ed65bd``,
whose RTL is the freeze at ``8bc3d69`` with the four-cell hand-out of r35 and
the eight start buffers of r37. The table gives IDFILL and the tile for
``d289ffd``, ``3ed65bd`` and this branch's last merge, each from its own
Verilator build. MERGE is 9 cycles on every full tile but those with a long
merge named below, and the same on all three.

==========================================  ===================  =====================
tile (run, tile)                            IDFILL               tile
==========================================  ===================  =====================
zigzag, eight sweeps (budget 0)             695 / 646 / 628      8,464 / 8,372 / 8,354
zigzag, one sweep, MERGE 411 (budget 2)     308 / 308 / 271      1,769 / 1,640 / 1,603
lattice.hex tile 2 (budget 3)               684 / 647 / 641      8,533 / 8,404 / 8,398
short lists (budget 4)                      618 / 546 / 547      8,444 / 8,369 / 8,370
root queries (budget 5)                     713 / 601 / 566      8,575 / 8,409 / 8,374
900-point cell (budget 6)                   618 / 546 / 578      8,444 / 8,369 / 8,401
1,024-point cell, W1 (budget 7)             618 / 546 / 547      8,444 / 8,369 / 8,370
deferred cells, W4 (budget 8)               1,111 / 866 / 719    8,738 / 8,424 / 8,277
682 by 3 job in a stripe, W5 (budget 9)     584 / 546 / 575      8,388 / 8,350 / 8,379
682 by 3 job across a seam, W5 (budget 10)  575 / 554 / 582      8,388 / 8,367 / 8,395
seam jobs at row ends, W6 (budget 11)       618 / 564 / 565      8,718 / 8,392 / 8,393
findings.hex tile 1, MERGE 703 (cases 11)   -- / 300 / 18        -- / 5,141 / 4,859
review2.hex tile, MERGE 384 (cases 30)      -- / 269 / 26        -- / 1,194 / 951
lattice (seams 0)                           177 / 138 / 107      2,334 / 2,193 / 2,162
east counts, row bits at 0 (seams 7)        586 / 528 / 555      6,821 / 6,763 / 6,790
east counts, row bits at 1 (seams 8)        531 / 587 / 583      6,765 / 6,821 / 6,817
seam lists (seams 24)                       -- / 581 / 580       -- / 8,407 / 8,406
workload tiles 0 to 3                       569 to 576 /         8,215 to 8,327 /
                                            560 to 579 /         8,223 to 8,339 /
                                            563 to 573           8,230 to 8,329
==========================================  ===================  =====================

Every tile of the bench within the conditions meets the bound on the
merge, the longest being the 900-point cell at 8,401 cycles. Against
``3ed65bd`` the tiles with flagged components gain, most of all those with a
long merge, because their answers now arrive under it. The 900-point cell,
the two W5 tiles and the first east-counts tile lose 27 to 32 cycles, because
the four-cell hand-out and the eight-entry cell queue of r35 were not carried
into the hand-out buffer. The second east-counts tile is 52 cycles slower
than on ``d289ffd``. Its stripe 3 hands out its last cell 275 cycles into ID
fill and ends 601 cycles in, because a 280-point list's head segment waits
for the row pass, which no longer hands out the rows without flagged cells
first.

Step by step on ``budget`` before the merges with main (tile cycles, the lane of
``d289ffd``):

==  ===============================================  ======  ======  ======  ======
#   commit                                           tile 0  tile 3  tile 5  tile 8
==  ===============================================  ======  ======  ======  ======
0   before                                           8,464   8,533   8,575   8,738
1   tokens, answers in IDFILL (``aaeab7d``)          8,447   8,524   8,573   8,729
2   hand-out buffer, cached lookups (``6f99ee2``)    8,443   8,522   8,432   8,411
3   answers under the merge (``9dd4cd1``)            8,443   8,522   8,432   8,411
4   no register before the lookup (``710172f``)      8,442   8,521   8,431   8,410
5   tokens in the decide cycle (``71379ad``)         8,397   8,490   8,428   8,346
==  ===============================================  ======  ======  ======  ======

Derivation of the rows
----------------------

After the sweeps, ID fill and the merge with its answers run side by side.
ID fill's row is the bank figure max(2 K, L) + 16 = 528, now counted from
the end of the sweeps, because no walk waits for an answer. The merge stays
at max(Q - 32, 0) = 538. Each of the up to 384 queries of a tile needs at
least one table read, and while the table unites one pair a cycle the unions
can hold every port, so the answers can take ceil(384 / 2) + 6 = 198 cycles
after the last union. The table adds up to 7,777 + max(528, 538 + 198) =
8,513 cycles, 11 under the bound and 74 over the 1% margin. The specification
gives the rows and what is not bounded: the answers after a busy merge, ID
fill's row (the walks end 637 cycles after the sweeps on the zigzag tile and
728 on the deferred-cell tile, against 528) and the row pass.

A probe bound into a Verilator build of ``71379ad`` counted the
answer path's events. The union that lands in the cycle in which its answer
is found, the race that the in-flight correction covers, came once in
``seams`` and in no other run.

==============================================  ======  =====  =====
event                                           budget  cases  seams
==============================================  ======  =====  =====
answers found in MERGE                          14      458    32
answers found in IDFILL                         1,906   1,326  482
answers corrected in flight                     0       0      1
answer table entries replaced by a union        6       279    7
==============================================  ======  =====  =====

Size and timing
---------------

==========================================  ===========  ===========  ===========
figure                                      ``d289ffd``  ``71379ad``  merge
==========================================  ===========  ===========  ===========
synthesized stripe cells                    48,747       59,519       63,890
stripe registers                            12,628       14,288       15,414
placed stripe cells                         52,787       64,406       69,230
placed utilization                          56.65%       64.07%       55.95%
placed worst setup slack, slow corner (ps)  -22.9        +46.8        -24.6
worst placed ID fill endpoint (ps)          --           +46.8        +9.9
worst placed egress endpoint (ps)           --           +205.4       +137.3
==========================================  ===========  ===========  ===========

All three come from ``make place-stripe NUM_CORES=2``, ``d289ffd`` and
``71379ad`` on the die of 25,303 um2 and the merge with main on the freeze's
die of 30,470 um2. The freeze itself (``8bc3d69``) synthesizes to 56,180
cells by the specification's Stripe outline and was not placed here, so the
merge adds about 7,700 cells to it. The merge's worst path is the lane's
squared-distance stage (``s2_ll`` to ``s3_sq``, -24.6 ps, 2% of the period),
which this change does not touch. ID fill's worst endpoint is
``u_idfill.query_occ`` from the hand-out buffer's mask through the occupancy
row multiplexer, and the path from the banks through the token lookup to the
ID port register has +115.2 ps on ``71379ad``.

The units alone were synthesized with a 1,250 ps clock:

==========================================================  ======
unit                                                        cells
==========================================================  ======
``stripe_egress`` on ``d289ffd``                            195
``stripe_egress`` with the answer table (``6f99ee2``)       8,772
``stripe_egress`` with the union compare (``9dd4cd1``)      11,722
``stripe_idfill`` on ``d289ffd``                            9,260
``stripe_idfill`` with tokens and the buffer (``9dd4cd1``)  9,697
==========================================================  ======

The answer table is nearly all of the growth: its 1,536 flops and four read
ports take about 8,600 cells and the union compare about 2,950. The stripe is
15,890 cells over the plan's 48,000 and inside sign-off's 72,000. Scaled by
cell count, the freeze would place at about 51% on its die and routed at
53.7% in its trial layout, so this stripe can be expected near 58.5% routed,
over the floorplan's 53% to 55%. That estimate puts the die about 8% larger.

Results on the bench
--------------------

On the merge with main, every run of the bench passes, ``budget`` included,
in a Verilator build with ``tb/checks/phase_lengths.sv``, and ``random``
passed with seeds 1 to 7 before the merge. On commit 4 alone, ``random`` with
the default seed stopped at tile 8 after 150,000 cycles. The run's random
draws include the stream sink's, so its tiles depend on the design's timing,
and that tile held 262,252 pairs in one stripe, outside the conditions. With
the bench's limit raised in a copy in the build folder, the tile took 211,179
cycles (pair test 199,991) and the run passed with every ID right.

Checks run and not run
----------------------

``make ci NUM_CORES=2 SIGNOFF_JOBS=2`` on the merge with main gave:

.. code-block:: text

   check_placed: clu_stripe passed
   check_floorplan: clu_stripe passed
   equivalence: clu_stripe passes in 31 s
   scan shift: all 8 chains pass, 15414 flops, 5845 shift cycles
   xcheck: passes, no unknown control output in 630 samples over 645 core cycles
   clu_stripe  PASS lock, design, bench 15 of 15
   clu_top     PASS lock, design, bench 15 of 15
   clu_stripe  PASS coverage 9 of 9
   clu_stripe  OPEN mutants 1 of 2, 25 of 30 caught (26 needed), control passed

The stripe's mutant score is listed open on the freeze at 23 of 30. Of the
five survivors one lies in a file of this change, ``stripe_egress.v``, in the
last-address compare that the change leaves as it was, and the other four in
the seam walker, the seam server, the ingest trackers and the lane. The top's
coverage and mutants and the early runs of ``make ci`` were still running
when this record was written. Routing, the whole sign-off, gate-level
simulation, the top's timing and the power loads were not run.
