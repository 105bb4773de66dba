ID fill after a short merge
===========================

Since the seam merge runs under the sweeps (run r33), the merge ends 9 cycles
after the sweeps on the full tiles of the ``budget`` run, and ID fill's walks,
which used to run under a merge of about 400 cycles, now come after it. On
main (``d289ffd``) the root-query tile took 8,575 cycles and the second zigzag
tile 8,533, both over the bound of 8,524. The phase lengths below come from
``tb/checks/phase_lengths.sv`` compiled beside the bench in Verilator
(``--binary --timing``, the bench's files and the kit's cell models), run as
``clu_tb +test=budget +period_ns=1.25``. A probe bound into ``stripe_idfill``
counted, for every stripe and every cycle after the table opened, the row
pass's state and mode, the busy walkers, refused reads, bank use and waits for
answers. The probe is kept in the build folder and is not committed.

Cause
-----

The table opened 9 cycles into ID fill, when the row pass stood at row 0 to 3,
so defer mode and catch-up cost 6 to 33 cycles a stripe. The walkers waited
for an answer in at most 12 cycles a stripe. Neither explains the tiles. The
row pass did, because it handed out at most two cells a cycle and spent
cycles of its own on every row. On the root-query tile's middle stripes the
row pass took 686 to 691 cycles after the table opened, of which 64 went to
head reads, 64 to decisions, 64 to answers, 128 to root-word writes in states
of their own and 365 to hand-offs. Walkers were short of cells, and all ten
were busy in only 254 and 256 of those cycles.

::

   IDPROBE s1 tile 5 open 9 (row 0 mode 0 deferred 1 qrow 2) finish 686 done 706
   IDPROBE s1 tile 5 states after open: scan 1 hh 64 wait 0 dec 64 query 64 rlo 64 rhi 64 look 0 fetch 0 emit 365

On the second zigzag tile, rows 3 to 30 of stripe 1 hold two cells each, and
the row pass took six cycles a row (head read, decision, answers and three
hand-off cycles, two of them held for the root words) while two to six walkers
were busy. In the later rows all ten walkers were busy, and the four banks
were used in 75% to 79% of the cycles after the table opened, because each
walker follows its own list and a bank can stand idle while every walker
waits for another one.

Change
------

The row pass now writes the first root word due in the cycle that takes the
row's last answer, taking the answer from the answer queue because the row's
IDs hold it only a cycle later, and the second beside the lookups and
hand-offs. The row ends only once both are written. The cell queue holds
eight cells, and the row pass hands out the next four in column order in each
cycle in which the queue holds at most four. The walkers still take two a
cycle.

==  =============================================================  ==========  ==========  =========
#   change (commit)                                                root query  zigzag 2    W4 tile
==  =============================================================  ==========  ==========  =========
0   before (main, ``d289ffd``)                                     8,575       8,533       8,738
1   root words beside the hand-offs (``b1d41aa``)                  8,526       8,538       8,612
2   four cells a cycle, sixteen-way queue write (``276d4f3``)      8,459       8,535       8,486
3   first root word with the last answers (``1638e82``)            8,457       8,496       8,486
4   one-hot picks, room for four or none (``5558dfd``)             8,463       8,496       8,493
==  =============================================================  ==========  ==========  =========

Change 4 exists because change 2 synthesized to 54,136 stripe cells and put
the queue pointers on the path from the row end to the count/base macro
(-128.3 ps at placement). Two other versions were simulated and not kept. An
eight-entry queue with two cells a cycle gave exactly the figures of change 1.
Two cells from each half of the row saved 520 cells of ``stripe_idfill`` but
took the W4 tile to 8,579 cycles and the largest-cell tile to 8,411.

Phase lengths and tile cycles
-----------------------------

Before is ``d289ffd``, after is commit ``5558dfd``, from the same bench. The
merge took 9 cycles in every full tile and 411 in the one-sweep tile, before
and after.

============================================  ===============  ===============
tile (``budget`` tile)                        IDFILL           tile
============================================  ===============  ===============
zigzag, eight sweeps (0)                      695 / 646        8,464 / 8,415
``lattice.hex`` tile 0 (1)                    185 / 137        2,119 / 2,071
``lattice.hex`` tile 1, one sweep (2)         308 / 308        1,769 / 1,769
``lattice.hex`` tile 2, zigzag (3)            684 / 647        8,533 / 8,496
short lists (4)                               618 / 546        8,444 / 8,372
root queries (5)                              713 / 601        8,575 / 8,463
900-point cell (6)                            618 / 546        8,444 / 8,372
1,024-point cell, W1 (7)                      618 / 546        8,444 / 8,372
deferred cells, W4 (8)                        1,111 / 866      8,738 / 8,493
682 by 3 job inside a stripe, W5 (9)          584 / 546        8,388 / 8,350
682 by 3 job across a seam, W5 (10)           575 / 554        8,388 / 8,367
seam jobs at every row end, W6 (11)           618 / 564        8,718 / 8,664
============================================  ===============  ===============

Every full tile of the run now meets the bound but the W6 tile, whose pair
test takes 2,433 cycles. ID fill still exceeds the specification's row of 528
cycles on every full tile. On the second zigzag tile the banks are used in 80%
to 85% of the cycles after the merge, and the W4 tile's stripes 1 to 3 spend
over 450 cycles in root-word lookups.

Results on the bench
--------------------

``signoff run signoff/clu_top.toml --only design,bench -j 2`` and the same on
``signoff/clu_stripe.toml``, both on ``5558dfd``::

  PASS  design       14 of 14 items passed
  OPEN  bench        14 of 15 items passed
          fail run/test=budget: BENCH FAIL, after: [111092000] ERROR MISS tile 11
          case 4 took 8664 cycles, budget 8524

Every run gives the right IDs, and ``budget`` misses the bound only on the W6
tile. The runs ``seams`` and ``workload`` of the measurement build pass as
well. Most of their tiles kept their figures within a few cycles, but the two
east-count tiles of ``seams`` traded places. The tile with row bits at 0 went
from 6,821 to 6,763 cycles and the tile with row bits at 1 from 6,765 to
6,821, both in stripe 3's ID fill, which ends with the walks of its 280-point
lists 290 to 342 cycles after the row pass. The longest workload tile went
from 8,327 to 8,330 cycles.

``make ci NUM_CORES=2 SIGNOFF_JOBS=2`` on commit ``0f88aec`` ended with exit 0
after 22 minutes:

.. code-block:: text

   check_placed: clu_stripe passed
   check_floorplan: clu_stripe passed
   equivalence: clu_stripe passes in 24 s
   scan shift: all 8 chains pass, 12720 flops, 4834 shift cycles
   xcheck: passes, no unknown control output in 632 samples over 647 core cycles
   clu_stripe  PASS lock, design    OPEN bench 14 of 15 (budget)
   clu_top     PASS lock, design    OPEN bench 14 of 15 (budget)
   clu_stripe  OPEN coverage 1 of 2, mutants 0 of 1 (both stop at the budget run)
   clu_top     OPEN coverage 1 of 2, mutants 0 of 1 (both stop at the budget run)
   clu_stripe  early: PASS lock, placement, exceptions, constrained, sdc
   clu_top     early: 4 passed

Coverage and mutants stay open because the ``budget`` run still fails on the
W6 tile, so no mutant figure was obtained for the new hand-out.

Timing and size
---------------

==============================================  ===========  ===========
figure                                          before       after
==============================================  ===========  ===========
synthesized stripe cells                        48,747       51,307
synthesized ``stripe_idfill`` alone             8,943        10,648
placed stripe cells                             not run      55,887
placed utilization                              not run      57.94%
placed worst setup slack, slow corner           not run      +36.8 ps
worst ``stripe_idfill`` path at placement       not run      +45.7 ps
==============================================  ===========  ===========

The synthesized stripe was already over the ceiling of 48,000 cells on main,
and this change adds 2,560 cells. Most of them are the four cell multiplexers
of the hand-out and the four queue entries. The stripe's worst path at
placement is in the lane (``s4_tag`` to a point bank). The worst path in ID
fill runs from ``todo`` to the catch-up row register.

Not run: routing, the whole sign-off, gate-level simulation, the power loads
and placement of main.
