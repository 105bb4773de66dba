ID fill spread over the banks
=============================

The first probe tile of the ``budget`` run (tile 16, ``probe.hex`` case 0)
took 9,661 cycles against the bound of 8,524, with an IDFILL phase of 1,837
cycles. This run traced the cause and changed ID fill at it, in three
attempts. The last takes the tile to 8,506 cycles. It was built and measured
on a copy of the RTL and is not in the freeze at ``d41c941``. Its RTL and the
specification text that goes with it are kept as ``r46-idfill-banks.patch``
beside this record, written by ``git diff`` of
``rtl/stripe/stripe_idfill.v`` and ``doc/specification.rst`` from ``main`` at
``8053bd0``, and are not applied. The patch applies to that commit with
``git apply``.

Commands
--------

The bench was compiled in Verilator as in r43, with
``tb/checks/phase_lengths.sv``, ``tb/checks/tile_trace.sv`` and a probe bound
into ``stripe_idfill``, and run with two threads::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir build/probe/NAME/obj \
     --top-module clu_tb -o bench -j 2 --build-jobs 2 -Itb -Irtl/common -Irtl/stripe -Irtl/top \
     build/probe/cells.v rtl/models/*.v DESIGN_AND_BENCH_FILES \
     tb/checks/phase_lengths.sv tb/checks/tile_trace.sv build/probe/idfill_probe.sv
   build/probe/NAME/obj/bench +verilator+seed+1 +test=budget +period_ns=1.25 +idf_trace=16

For each ID fill of each stripe the probe printed the cycles from start to
done, the cycles in which 0 to 4 banks granted a walker's read, the reads
asked and granted in each bank, the refused reads, the share of idle walkers
and the head banks of the cells in hand-out order. For one chosen ID fill it
printed every cycle's row pass state, row, queued cells, idle walkers, reads
asked and granted in each bank and the cells handed out. Like the probe of
r42 it is kept in the build folder and is not committed.

Synthesis figures come from ``make synth-stripe NUM_CORES=2`` on each
version of ``stripe_idfill.v``. The whole bench was run with the last version
as ``signoff run signoff/clu_top.toml --only bench -j 2``, and all twelve
runs of the probe build of ``main`` and of the last version were compared
tile by tile.

Cause
-----

Stripe 1 of tile 16 holds 256 four-point cells in the even rows, eight a row,
with every point of a cell in one bank and each band of 16 rows in its own
bank. The row pass hands the cells out in row order, so the ten walkers took
all 64 cells of bank 0, then all of bank 1, and so on. The hand-out order
changed bank four times in 256 cells. The bank that holds all ten walkers
grants a read every other cycle, because the crossbar writes each point back
in the cycle after its read. In 923 of the 1,839 cycles of the stripe's ID
fill no bank granted a read, in 808 one bank did, in 108 two did, and three
or four never did. 16,656 read requests were refused. Each bank was busy for
about 510 cycles, one after the other. The first request in bank 0 came at
cycle 6, in bank 3 at cycle 1,326, and the last read at 1,836.

::

   IDFT 600 st=11 row=24 q=7 idle=000 req=0/10/0/0 gnt=0100 give=
   IDFT 601 st=11 row=24 q=7 idle=000 req=0/10/0/0 gnt=0000 give=
   IDFT 602 st=11 row=24 q=7 idle=000 req=0/10/0/0 gnt=0100 give=
   IDFS fill 16 stripe 1: done 1839 cycles; banks busy 0/1/2/3/4: 923 808 108 0 0; ... refused 16656; walker idle 2.5%; gives 256 by head bank 64 64 64 64, bank changes 4

Every bank holds 256 points, so the walks need 512 cycles of each bank. They
fit into about 520 cycles only if the row pass reaches the rows of all four
banks early and the walkers are spread over them.

Attempts
--------

1. Rows left behind by bank. In normal mode a row in which every cell takes
   its label as ID writes no root word and no later row waits for it, so it
   can be taken out of order. Such a row is now left behind when every bank
   that holds one of its heads has a load (walkers reading there and queued
   cells) of four or more while another bank has less. It is marked for each
   of its head banks, and a row end goes to the lowest marked row of a bank
   below four before the next row in order. After row 63 the marked rows are
   taken in turn. The single cell queue stayed.
2. As attempt 1, but a row end goes to a marked row only for a bank whose
   load is below two. In attempt 1 the row pass went back to marked rows so
   often that it reached bank 3's first row only late, and bank 3 then ran
   alone for the last 380 cycles.
3. Four cell queues, one for each head bank. A walker takes from the queue
   of the bank with the fewest walkers reading in it, two walkers a cycle
   from different banks, and a queue gives no cell while five walkers read in
   its bank. Rows are left behind at a load of two, and the row pass goes
   back to marked rows only once the rows read have shown a head in all four
   banks, because the trace of attempt 2 showed the last bank found setting
   the length. The first version took four picks in column order while each
   found room in a four-entry queue, and searched the next marked row in the
   marks that included the current cycle's new mark. Its estimate missed the
   clock by 261 ps, on the path from the cell heads through the new mark to
   the next marked row. The timing version has eight-entry queues and takes
   four cells only while the queue of every bank that holds a head of the
   row holds at most four, as the single queue did, and it searches the
   marks before the current cycle's new mark. An empty row 63 read in the
   cycle after a new mark waits a cycle, so ID fill cannot end before the
   mark is seen.

===============================  ======  =======  ========  ======  ========
attempt                          IDFILL  tile 16  stripe 1  cells   estimate
                                                  done                ps
===============================  ======  =======  ========  ======  ========
before (``main``, ``8053bd0``)   1,837   9,661    1,841     56,611  +13
1, rows left behind at load 4    980     8,804    984       58,185  +3
2, back to marked rows below 2   811     8,635    815       58,312  +8
3, first version                 679     8,503    683       60,082  -261
3, timing version (the patch)    682     8,506    686       62,039  +2
===============================  ======  =======  ========  ======  ========

IDFILL and the tile are in cycles. Stripe 1 done counts from the start of
its ID fill, which begins with the merge of 9 cycles, so the walks of the
patch end 677 cycles after the merge. Cells and the estimate's slack are
synthesis's figures. Before repair the worst path of the patch is the write
of a pick into a cell queue, at -234.6 ps, against -166.5 ps on the
count/base macro's write data on ``main``. With the patch the banks are
first asked for at cycles 6, 61, 102 and 143 and last read at 566, 643, 667
and 681.

::

   IDFS fill 16 stripe 1: done 684 cycles; banks busy 0/1/2/3/4: 97 221 295 71 0; ... refused 4880; walker idle 9.9%; gives 256 by head bank 64 64 64 64, bank changes 153
   PHASE tile 16 idfill 682
   [179109000] tile 16 case 0: 4096 points, 8506 cycles, register 8506, ...

Other settings of attempt 3 were run on the ``budget`` run only, each from
its own build, before the timing version. They show how much the tile
depends on them.

=================================================================  =======  =======
setting (attempt 3)                                                tile 16  tile 19
=================================================================  =======  =======
walker cap 3, rows left behind at load 4                           8,599    8,673
as above, left behind at load 2                                    8,550    8,672
as above, back to marked rows once all banks are seen (cap 3)      8,505    8,672
as above, walker cap 4 / 5 / 10                                    8,504 /  8,673 /
                                                                   8,503 /  8,646 /
                                                                   8,504    8,675
picks of other banks go on past a full queue (cap 3)               8,505    8,672
second cell from the same bank in one cycle (cap 3 / 5)            8,603 /  8,646 /
                                                                   8,543    8,649
rows left behind only while a walker is idle (cap 5)               8,548    8,675
one queue (attempt 2), load 2, marked rows once all banks seen     8,593    8,647
timing version with walker cap 10 / 4                              8,523 /  8,674 /
                                                                   8,565    8,678
=================================================================  =======  =======

Other tiles of the budget run
-----------------------------

Tiles 0, 1, 2, 14 and 15 did not change in any attempt.

====  ======  ======  ======  =====================  =======
tile  before  1       2       3, first version       3, the
                                                     patch
====  ======  ======  ======  =====================  =======
3     8,405   8,405   8,405   8,386                  8,394
4     8,370   8,370   8,370   8,360                  8,363
5     8,410   8,410   8,410   8,407                  8,388
6     8,370   8,370   8,370   8,399                  8,370
7     8,370   8,370   8,370   8,360                  8,363
8     8,185   8,185   8,185   8,187                  8,177
9     8,351   8,359   8,341   8,360                  8,367
10    8,368   8,379   8,354   8,392                  8,400
11    8,393   8,392   8,390   8,408                  8,383
12    8,344   8,344   8,344   8,340                  8,334
13    7,899   7,899   7,899   7,903                  7,903
17    5,989   5,992   5,992   5,998                  5,998
18    8,437   8,437   8,437   8,441                  8,445
19    8,638   8,638   8,638   8,646                  8,674
====  ======  ======  ======  =====================  =======

With the patch five tiles within the bound got slower, by 4 to 32 cycles,
and none reaches 8,524. Tile 19, the probe tile with 155 early-hit jobs,
already missed the bound in PAIRS and got 36 cycles slower (IDFILL 525 to
561). In its stripe 0 every head lies in bank 1 or bank 3, so banks 0 and 2
look short of work all the time. The row pass left 19 rows behind, and since
no row shows a head in banks 0 or 2 it went back to them only after row 63.
At least one walker was idle in 218 of the stripe's 563 ID fill cycles,
against 49 of 522 before.

Whole bench
-----------

With the patch applied the sign-off bench passed 14 of 15 items. The
``budget`` run failed on tile 19 alone (8,674 cycles), and tile 16 met the
bound. The twelve runs took 51 s in all, over the 40 s that sign-off asks
for, on a machine that was also running a sign-off of the project (r42
recorded 54 s for the same runs).

::

   OPEN  bench        14 of 15 items passed, 76 s
           fail run/test=budget: BENCH FAIL, after: [179109000] ERROR MISS tile 19 case 3 took 8674 cycles, budget 8524; ...

In the other runs these tiles got slower. The ``random`` run and the stalled
tiles of the ``streams`` run draw their points and stalls as the run goes,
so their tiles differ in content and are not compared.

==========================================  ======  =====
tile (run)                                  before  after
==========================================  ======  =====
``cases`` 18                                5,949   5,981
``cases`` 3                                 1,083   1,089
quarter load (``workload`` 5)               2,624   2,636
lite reset in ingest (``reset_lite`` 0)     9,474   9,478
==========================================  ======  =====

The other changed tiles got faster: ``workload`` 0 to 4 by 10 to 22 cycles,
``cases`` 4, 5, 7, 10, 11, 12 and 28 by 1 to 26, ``table`` 1, 3, 8, 9, 12 and
13 by 1 to 21, ``seams`` 0, 4 to 8, 23 and 24 by 2 to 28, and ``reset_core``
31 and 32 by 17. The lite reset tile is outside the budget's conditions and
is not held to the bound.

Specification
-------------

The patch rewrites the paragraph of the ID fill section on the cell queue,
adds one on rows left behind by bank, and updates the entries' queue and
the done rule. In What does not fit it gives the probe tile's figures with
the change and adds a row to the changes tried. The rows and rates of the
worst case by phase are those of ``d41c941`` and are left as they are, so
they must be traced again on the freeze that takes the patch.

Not run and open
----------------

* The stripe's peer copy in the bench is generated from the RTL, and with
  the patch applied ``make stripe-shell-check`` fails until the copy is
  regenerated with ``make stripe-shell``. The copy is not in the patch. With
  a regenerated copy the stripe's own bench (``signoff run
  signoff/clu_stripe.toml --only bench -j 2``) passed 14 of 15 items, the
  ``budget`` run failing on tile 19 alone.
* The stripe's coverage (``--only coverage``) gives no figure while the
  ``budget`` run fails, as on ``main``, so how much of the new logic the
  bench reaches is not known.
* Gate-level simulation, mutants, equivalence, placement and the top's
  synthesis were not run with the patch.
* The stripe grows by 5,428 cells (9.6%) and 851 registers in synthesis, most
  of them in the four eight-entry queues and the 256 row marks. The stripe
  was already 18% over the planning figure of 48,000 cells.
* The 18 cycles of margin on tile 16 are not robust. The walker cap alone
  moves the tile by up to 59 cycles in the timing version.
* The change finds a bank's rows only by reading the rows in order. A tile
  whose later rows hold the heads of banks that the first rows lack still
  waits for the row pass to reach them, and tile 19 shows the cost of leaving
  rows behind for banks that never appear. No bound on ID fill follows.
* Tile 19 is slower than before and over the bound, which the change was not
  to allow.
