Seam merge and ID fill
======================

After r21 the zigzag seam tile (bench run ``seam_budget``, 381 seam label
pairs, 128 single-cell flagged components in each middle stripe) still spent
787 cycles in MERGE and 528 in IDFILL. A probe bound into the RTL simulation
counted where those cycles went:

.. code-block:: text

   PROBE merge 787 cyc unions 381 busy 765 nowork 21 pairs_in 381
   PROBE idfill s1 answers 128 states: 4 64 64 0 64 130 0 64 64 0 0 64 6 4
   PROBE qbusy 259 289

The table's union engine was busy in 765 of the 787 merge cycles, so the
merge was bound by the table, not by the stripes. Each union waited a cycle
for its word to be registered before it could decide. In IDFILL the row pass
took eight cycles a catch-up row (scan, second head read, decide, two answers,
two root word writes, hand-out) over all 64 rows, and the query walkers needed
two cycles a query. The phase lengths below come from
``tb/checks/phase_lengths.sv`` bound into a Verilator build of the bench
(``verilator --binary --timing``, the bench's files and the kit's cell
models), run as ``clu_tb +test=NAME +period_ns=1.25`` from the project root.

Changes
-------

The changes were made and measured in the order below. The figures are those
of the zigzag seam tile (run ``seam_budget``, tile 0).

==  =================================================================  =====  ======
#   change                                                             MERGE  IDFILL
==  =================================================================  =====  ======
0   r21, before this work                                              787    528
1   union walks decide from the macro output in the cycle the word     406    555
    returns; catch-up reads its next row ahead and skips root words
    that no cell reads (with the first switch rule, see 4)
2   defer mode runs to row 63 before catch-up, so root word writes     406    465
    are skipped on every catch-up row
3   two answers a cycle in catch-up                                    406    465
4   query walkers answer from the macro output                         406    417
5   a defer row with nothing to hand out ends in its decide cycle      406    417
6   merge reads its own edge label once a row and asks each east row   406    388
    once
7   catch-up again starts at the first row end in IDFILL while the     406    388
    pass is in rows 0 to 31 (undoes 2 for early tables)
8   next deferred row kept in a register                               406    388
==  =================================================================  =====  ======

Change 1 halved the merge: with 381 unions in 406 cycles the merge now runs at
one union a cycle. Its ID fill rose because the shorter merge leaves more of
the walkers' work after the table opens, and because the catch-up then had
normal rows after it and still wrote every root word. Change 2 let catch-up
skip those writes. Change 3 gained nothing on its own, because the answers
came at one every two cycles; change 4 took that to one a cycle. Change 5 did
not move this tile, because the label port was the limit. A second probe
showed the row pass refused the label port for 35 cycles at the start of
MERGE, and then on every other row: ID fill has the lowest priority on that
port, and the merge and the seam server read it for every link. Change 6
halved those reads. Change 2 cost the workload tiles 25 to 35 cycles of ID
fill, where the table opens at about row 10 and defer mode then read every
later deferred row twice, so change 7 keeps the old switch in rows 0 to 31.
Change 8 took a 64-row search out of the count/base and label address paths
(see Timing). Changes 3 and 5 are kept because they cost few cells and do not
slow any tile.

Phase lengths
-------------

Before is r21 (commit 7902b5d), after is the branch's last commit. MERGE and
IDFILL are the sequencer's phases (IDFILL is the part of ID fill after the
merge), tile is the bench's ``TILE_CYCLES``.

============================================  ===========  =============  ===============
tile (run, tile)                              MERGE        IDFILL         tile
============================================  ===========  =============  ===============
zigzag, eight sweeps (seam_budget 0)          787 / 406    528 / 388      10,632 / 10,111
zigzag, lattice.hex (seam_budget 3)           787 / 406    528 / 424      10,485 / 10,000
zigzag seams, 384 points (seams 1)            787 / 406    528 / 304      4,007 / 3,402
lattice (seams 0)                             129 / 93     137 / 143      3,653 / 3,623
two touching 45-point cells (seams 2)         9 / 9        538 / 538      8,057 / 8,057
east counts, row bits at 0 (seams 6)          39 / 33      611 / 533      7,092 / 7,008
seam pairs during local walks (seams 22)      45 / 37      151 / 154      1,873 / 1,868
workload tile 0                               39 / 33      561 / 567      8,341 / 8,341
workload tile 1                               30 / 27      561 / 564      8,388 / 8,388
workload tile 2                               51 / 41      547 / 548      8,348 / 8,339
workload tile 3                               57 / 45      546 / 554      8,276 / 8,272
full tile with seam unions (table 1)          597 / 405    528 / 410      8,457 / 8,147
carry.hex tile 0 (table 9)                    24 / 23      619 / 620      6,125 / 6,125
carry.hex tiles 1 to 6 (table 10 to 15)       8 to 24      63 to 212      each within 2
random.hex tiles 0 to 5 (cases 0 to 5)        8 to 30      68 to 399      each within 2
review.hex tile 0 (cases 6)                   9 / 9        1,026 / 1,026  3,647 / 3,647
review.hex tile 1, 900-point cell (cases 7)   8 / 8        1,032 / 1,032  2,682 / 2,682
findings.hex tile 0 (cases 10)                628 / 328    485 / 312      3,877 / 3,404
findings.hex tile 1 (cases 11)                1,148 / 708  530 / 297      6,073 / 5,400
findings.hex tile 3 (cases 13)                210 / 147    185 / 198      2,139 / 2,089
overflow.hex tile 0 (streams 13)              74 / 56      650 / 664      12,635 / 12,630
overflow.hex tiles 1 to 5 (streams 14 to 18)  8 to 9       8 to 130       each within 1
============================================  ===========  =============  ===============

Two tiles moved for reasons outside these phases. The second quarter-load
tile of ``workload`` took 2,662 cycles against 2,631 (pair test 700 against
669), with the same points and pairs, and the ``streams`` tile with long
stalls took 37,174 against 27,118, with 1,200 points but other pair and sweep
figures, because its points and stalls come from the bench's random sequence.
Neither cause was traced further.

Results on the bench
--------------------

All twelve runs of the bench pass on the RTL but ``seam_budget``, which
returns the right IDs and fails only on its listed tile-time miss
(``errors: bench 2, result stream 0``). The runs ``random``, ``seams`` and
``cases`` also passed with seeds 2 to 21 (60 runs). The sign-off's own bench
check agrees:

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   OPEN  bench        14 of 15 items passed, 57 s
           fail run/test=seam_budget: BENCH FAIL, after: [12789000] ERROR MISS tile 0
           zigzag seams, eight sweeps, 2,025 pairs took 10111 cycles, budget 8524

That is ``signoff run signoff/clu_top.toml --only design,bench`` on the last
commit (``bench_tile_cycles`` 8,388). An earlier run with ``coverage`` added,
before changes 7 and 8, could not give a coverage figure, because
``seam_budget`` fails. A Verilator line coverage of the other eleven
runs left no line of ``stripe_idfill``, ``stripe_merge`` and
``clu_table_walker`` unreached. In ``clu_eqtab`` one line is unreached, the
move of a seam's kept root when another seam's union makes it a child. A
probe counted that event as never occurring in any run, before this work and
after, so that branch is not exercised by the bench at all.

Timing and size
---------------

============================================  ===========  ===========
figure                                        before       after
============================================  ===========  ===========
synthesized stripe cells                      36,050       36,821
placed stripe cells                           39,458       40,062
placed stripe worst setup slack, slow corner  +27.4 ps     +60.7 ps
synthesized top cells                         15,130       15,314
synthesized top worst slack (synthesis)       -188.6 ps    -180.5 ps
============================================  ===========  ===========

The stripe figures come from ``make place-stripe NUM_CORES=4`` (the report of
``scripts/report_placed.tcl``), the top's from
``make VIEW_SOURCE=3_place synth-top NUM_CORES=4`` on the same stripe views,
the before column from an export of commit 7902b5d built the same way. The
top's worst paths at synthesis end at ``u_egress.out_data`` in both columns,
before any repair. With change 7 and before change 8 the placed stripe stood
at -24.0 ps, on paths from ``u_idfill.deferred_rows`` and
``u_pairs.row`` into the count/base macro, which change 8 removed.

The walks now decide from the table macros' outputs in the same cycle, so the
top has new paths from the macro outputs through the union and query
decisions into the table ports and the egress tag grant. OpenSTA on the
synthesized top, without wires, puts the worst of them at +157.6 ps (to
``u_egress.reads_in_flight``) and the worst into a table macro's address at
+163.2 ps. The top was not placed, so these paths are unchecked with wires.

What is still missed
--------------------

The zigzag seam tile takes 10,111 cycles against 8,524: ingest 4,100, pair
test 3,659, sweeps 525, merge 406, ID fill after the merge 388, egress 1,033.
With the pair test at the specification's 2,088 it would take about 8,540.
The merge still runs after the last sweep. Issuing seam unions during the
sweeps, which would hide most of the 406 cycles, was not built: the label
read ports are taken by the sweep in every sweep cycle, so it needs the seam
server and the sweep to pass edge labels on as they are written, in units
outside this work. During MERGE the walkers still idle for about 96 cycles
while the row pass crosses rows whose cells all wait for an answer, because
ID fill is last on the label port.

The cycle budget's merge row (64 + 1.5 Q) and its ID fill row were not
changed. They come from the reference model, and the merge now runs at about
one union a cycle.

The 900-point cell (review R13, ``review.hex`` tile 1) keeps 1,032 cycles of
ID fill, because one walker walks its list from its head. A fix needs a second
list a cell, for example the points split by slot parity into two lists with
two heads written at ingest. The label rows already hold 12 bits a cell (head
and count), so the second head needs 10 more bits a cell, 160 a row, in
another set of row macros or in the count/base macro, and the pair test would
walk two lists a cell. ID fill would hand the two lists to two walkers, so that
cell would take about 64 + 450 cycles.
