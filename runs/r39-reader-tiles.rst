Second reading's tiles on the freeze
====================================

The tiles of findings V1, V2, V3 and V7 (*Ghaghara-CLU design review*,
Review of the budget on the freeze at 8bc3d69) were built at full size in
``tests/cases/reading.hex`` and added to the ``budget`` run. The RTL is the
freeze, 8bc3d69, unchanged. The V1 tile misses the bound by 343 cycles and
stays in the run as a failing test. The other three meet it.

The figures below come from the bench compiled in Verilator (``--binary
--timing``, the bench's files and the kit's cell models) beside
``tb/checks/phase_lengths.sv`` and ``tb/checks/tile_trace.sv``, run as
``clu_tb +test=budget +period_ns=1.25 +trace_unions`` from the project root.
The reading's tiles are tiles 12 to 15 of the run. The run takes 10 s on the
RTL. Without the probes, ``signoff run signoff/clu_stripe.toml --only bench
-j 1`` gives the same cycle counts. It passed 14 of its 15 items and failed
the ``budget`` run on the V1 tile alone, and the twelve runs took 43 s in
all, over the 40 s that sign-off asks for. The measurement build ran the
``budget`` run in 9.6 s on main and in 10.1 s with the new tiles.

Results
-------

==========================================  =====  ======  =========  =======
tile (``reading.hex``)                      P      sweeps  cycles     bound
==========================================  =====  ======  =========  =======
0, V1, 188 late seam pairs                  1,892  8       8,867      missed
1, V2, 63 seam jobs beside a 43 by 44 job   1,986  1       7,898      met
2, V3, flagged 1,024-point cell             10     8       6,447      met
3, V7, four-cell path beside seam 0         9      4       644        met
==========================================  =====  ======  =========  =======

P is the reference model's count for the largest stripe. The conditions
(sweeps, pairs, the model's two bank figures at 0) were checked by the
generator for each tile before it was run.

::

   [140319000] tile 12 case 0: 4096 points, 8867 cycles, register 8867, sweeps 8, largest stripe pairs 1892, seam label pairs 188, budget conditions met, model estimate 9074
   [140319000] ERROR MISS tile 12 case 0 took 8867 cycles, budget 8524
   PHASE tile 12 merge 603

The V1 tile is built as near to the finding as the bank figures allow. Its
paths alternate one-point and two-point cells, because in a path of
one-point cells every job's outer list is the next job's inner list, and
its large cell holds 652 points in place of 776.

V1, merge after the sweeps
--------------------------

Every seam pair of the tile changes in the seventh sweep, so the first union
starts 49 cycles before SWEEP ends and the table receives the pairs only as
fast as it unites them. In MERGE a pair waited on a busy union in 428 of the
603 cycles and the table was idle without a pair in one, so the union unit
sets the length. Its 188 unions took 650 busy cycles, 3.46 cycles a union,
with 558 walker reads.

::

   TRACE tile 12 table: 188 pairs in, 188 unions (188 writes), 17 started in SWEEP; sweep 525 cycles, merge 603 cycles after it
   TRACE tile 12 table: union starts 1 cycle apart 1, 2 apart 92, 3 apart 4, more 90; busy 650 cycles; walker reads refused 187, 187 of them beside a union write
   TRACE tile 12 table: in merge, a pair waiting on a busy union 428 cycles, table idle with no pair 1, a seam queue full 455; 558 walker reads granted; unions of 1 to 7 and more cycles 0 1 92 5 0 90 0 0

The unions come in two kinds, one after the other on each seam. An SE' pair
(west label of row r, east cell of row r + 1) has two fresh roots and takes
2 cycles from start to the next start, because its reads wait a cycle behind
the write of the union before (187 reads refused, each beside a union
write). An NE' pair (row r, east cell of row r - 1) has a known west root but
an east label two entries below root 16 (east cell, then the west label of
row r - 2), so it climbs two entries at one read a cycle and fetches the
known root's word before its write, 5 cycles in all. The union start list
shows the pattern of 2, 2, 2, 5, 5, 5 cycles for each row on the three seams,
21 cycles for six unions. A write bypass would save about one cycle a union,
and keeping the roots of the last two pairs of a seam (the SE' pair of row
r - 2 names the NE' pair's east label) would let the NE' unions start with
both roots known.

V2, seam jobs in the pair test
------------------------------

The pair test took 2,132 cycles against P + 40 = 2,026. The lane issued 126
seam-job pairs (94 counted, the rest after first hits) and the 1,892 pairs
of the long job in slot 0, and issued nothing in 114 cycles. Before the long
job started (cycle 139 of the phase) the seam jobs ran alone at 75 pairs in
139 cycles, 0.54 pair a cycle, with the round trip at 10.08 cycles on average
and the lane's four streams all open for 113 cycles. The serving queue of
stripe 1 never held more than one request, so the lane's four streams and
not the serving stripe bound that rate.

During the long job only 17 seam-job pairs were issued, and 84 cycles of the
phase came after its last pair, in which the remaining 34 seam-job pairs ran
at 0.40 pair a cycle. The scheduler's state gives the cause. When the
long job's row 40 became the mask row, row 39 was already parked, because a
seam job of its row end was still out, and the parked row's second mask word
is row 40's. Row 40 could then not be parked itself, the window stopped at
row 46 (six rows ahead) and no job was formed for 1,904 of the long job's
1,909 cycles. The seam jobs of rows 47 to 63 ran after the long job.

::

   TRACE tile 13 lane 0: seam job pairs 75 before the first slot pair, 17 beside the slot; 84 pair-test cycles after the last slot pair; beside the slot a job held for a start buffer 0 cycles, no job formed 1904, a row parked 1906, 4 jobs handed
   TRACE tile 13 lane 0: the scheduler stayed longest at row 46, 1907 cycles, with the mask row at 40 and row 39 parked

A fix can let a long job's row take over the park when the parked row's
second mask word is that row's, or keep a second parked row.

V3, V4 and V7
-------------

In the V3 tile bank 2 of stripe 1 made 519 accesses in IDFILL against 512 in
each other bank, the seven extra reads being the marked entries at the ends
of walks. IDFILL took 567 cycles, and stripe 1's ID fill was done 563 cycles
into it.

From the last stripe's ID fill done to the first result beat took 13 cycles
on each of the run's 16 tiles: 2 to the stripe's done register, 2 more until
the sequencer is in EGRESS, and 9 from there to the first beat.

The V7 tile's E' link of row 4 was sent twice, with the labels (270, 272)
after the first sweep and (268, 272) after the third, and the table made two
unions. The reference model counts one seam link and one seam label pair.

Rates for Worst case by phase
-----------------------------

===============================================  ===========================  ==================
row of *Ghaghara-CLU specification*              RTL on the freeze            tile
===============================================  ===========================  ==================
seam merge, unions a table cycle                 0.29 (188 in 650)            V1
seam merge, unions a table cycle                 0.50 (192 in 383)            ``budget.hex`` 1
seam merge, unions a table cycle                 0.95 (381 in 402)            zigzag
seam merge, writes a union                       1 in every tile above        all three
merge end after the sweeps                       603 cycles                   V1
pair test, seam-job pairs a cycle                0.54 (75 in 139)             V2
pair test against P + 40                         2,132 against 2,026          V2
ID fill, bank 2 accesses in IDFILL               519                          V3
hand-off, ID fill done to the first result beat  13 cycles                    all 16
===============================================  ===========================  ==================

Netlists
--------

Both levels' netlists were simulated with ``signoff run CONFIG --only
gatesim -j N`` on a copy of each design file (in the build folder) whose
bench lists only ``+test=budget``. Each ran on the synthesized and the final
netlist from three random starts and from all ones. The stripe's netlists
were copied from the freeze's build (``1_synth.v``, ``6_final.def``,
``6_final.gds``), and so were the top's (``1_synth.v``, ``7_eco.def``,
``7_eco.gds``).

=========  ==========  ==========================================  ======
level      netlist     result                                      time
=========  ==========  ==========================================  ======
stripe     synthesis   V1 tile misses at 8,867, as on the RTL      1,053 s
stripe     final       V1 tile misses at 8,867, as on the RTL      (same)
top        synthesis   V1 tile misses at 8,867, as on the RTL      151 s
top        final       V1 tile misses at 8,867, as on the RTL      (same)
=========  ==========  ==========================================  ======

In every netlist run the result stream and the registers had no error, and
the tile lines, figures and the miss were those of the RTL run, line for
line. The top's runs print every time 2 ns earlier than the RTL run from the
first tile on, with the same cycle counts. Sign-off simulates the stripe's
netlists inside the RTL top and the top's netlists around the stripe's RTL,
so no run had both netlists at once.

Not run
-------

The netlists were run on the ``budget`` run alone, with a copy of the
design file that lists only ``+test=budget`` (see Netlists), and not on the
other eleven runs. The phase and trace lines come from the RTL only, because
the probes bind to names inside the design. No tile at two or more lanes
was run, and the RTL was not changed.
