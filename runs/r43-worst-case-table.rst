Worst case by phase from traces of the freeze
=============================================

The specification's worst case by phase was rewritten at the rates that the
RTL of the freeze ``d41c941`` shows in traces. Each row now gives one phase's
length as the sequencer counts it, so the rows add up to TILE_CYCLES and the
phase changes need no row of their own. The table adds up to 10,359 cycles at
one lane, 1,835 over the bound of 8,524, and its pair-test, merge and ID fill
rows are not bounds. Four probe tiles were built for the rates the bench's
tiles do not show. Two of them are within the conditions and miss the bound,
9,661 and 8,638 cycles. The RTL, the bench's sources and its case files were
not changed.

Commands
--------

The bench was compiled in Verilator with the two committed probes, as in r39,
and with a third probe of each stripe's lane, ``runs/r43-lane-probe.sv``::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir build/probe/obj3 \
     --top-module clu_tb -o bench -j 2 --build-jobs 2 -Itb -Irtl/common -Irtl/stripe -Irtl/top \
     build/probe/cells.v rtl/models/*.v DESIGN_AND_BENCH_FILES \
     tb/checks/phase_lengths.sv tb/checks/tile_trace.sv runs/r43-lane-probe.sv
   build/probe/obj3/bench +verilator+seed+1 +test=RUN +period_ns=1.25 +trace_unions

``DESIGN_AND_BENCH_FILES`` are the ``files`` and bench ``files`` of
``designs/clu_top.json``, and ``cells.v`` is written by
``scripts/cell_models.tcl`` from the kit's cell models, as
``tools/port_check.sh`` does. The runs were ``budget``, ``seams``,
``workload``, ``cases``, ``table`` and ``streams``. The build took 78 s and
the ``budget`` run 11 s.

The probe tiles are written by ``runs/r43-probe-tiles.py`` into a copy of the
case files, as that copy's ``reading.hex``, and run in the ``budget`` run's
place for the reading tiles::

   python3 runs/r43-probe-tiles.py --out build/cases_r43
   build/probe/obj3/bench +verilator+seed+1 +test=budget +period_ns=1.25 +cases=build/cases_r43 +trace_unions

The first twelve tiles of that run are the bench's own and gave the same
lines as the plain ``budget`` run. The plain run's log with the lane probe
equals the log without it apart from the ``LANE`` lines.

After this record the four probe tiles moved into the case generator as
``tests/cases/probe.hex`` and into the ``budget`` run, where they give the
same cycle counts (9,661, 5,989, 8,437 and 8,638), and the script that first
wrote them was removed.

Phase lengths
-------------

On all 95 tiles whose cycle count the bench printed (91 of the six runs and
the four probe tiles) the six phase lengths add up to TILE_CYCLES. These
lengths follow fixed rules on every tile:

==================================================  ==================  =========
phase or step                                       length              tiles
==================================================  ==================  =========
INGEST                                              B + 4               all
SWEEP                                               64 S + 13           all (1)
MERGE with no pair owed after the sweeps            9                   all
EGRESS                                              ceil(B / 4) + 10    all
last ID fill done to the first result beat          13 (4 + 9)          all
==================================================  ==================  =========

(1) Three tiles with 16 and 18 sweeps, outside the conditions, show 15 in
SWEEPS and follow the rule with their real count.

In the stripe that sets PAIRS, the first pair came 14 cycles into the phase
where a job was ready, the stripe's done 7 to 9 cycles after its last pair,
and the phase change 7 cycles after that, on the six tiles traced with the
lane probe for this.

::

   PHASE tile 12 ingest 4100
   PHASE tile 12 pairs 2043
   PHASE tile 12 sweep 525
   PHASE tile 12 merge 143
   PHASE tile 12 idfill 499
   PHASE tile 12 egress 1034
   [139367000] tile 12 case 0: 4096 points, 8344 cycles, register 8344, sweeps 8, ...
   TRACE tile 12 handoff: last stripe's ID fill unit done to first result beat 13 cycles, at 495 cycles into IDFILL

Rates of the reading's tiles
----------------------------

===========================================  ==============================  =====================
figure                                       traced                          tile
===========================================  ==============================  =====================
unions, table cycles, u                      188 in 189, 1.01                tile A (V1)
MERGE after the sweeps                       143 cycles, 48 unions in SWEEP  tile A (V1)
unions, table cycles, u                      381 in 392, 1.03                zigzag (lattice 1)
MERGE after the sweeps                       402 cycles (one sweep)          zigzag (lattice 1)
unions, table cycles, u                      32 in 55, 1.72                  tile B (V2)
PAIRS against P + 30                         2,043 against 1,922             tile A (V1)
first pair of stripe 3 (job in row 40)       136 cycles into PAIRS           tile A (V1)
PAIRS against P + 30                         2,132 against 2,016             tile B (V2)
pairs issued against counted                 2,018 against 1,986             tile B (V2)
seam-job pairs a cycle before the long job   75 in 139, 0.54                 tile B (V2)
cycles without a pair after the long job     84                              tile B (V2)
IDFILL                                       567 cycles                      V3 tile
bank 2 accesses of stripe 1 in IDFILL        519 (512 in the others)         V3 tile
ID fill done to the first result beat        13 cycles                       every tile (V4)
seam links and label pairs sent              1 link, 2 pairs, 2 unions       V7 tile
EGRESS at 4,096 beats                        1,034 cycles                    every full tile
===========================================  ==============================  =====================

Tile B's seam-job rate and the window's stop at row 46 behind the parked
row 39 are the same as in r39 on the earlier freeze. Its P is the reference
model's count. The bench prints its
own pair count (2,018 on tile B), which counts a job's pairs after its hit
as the lane issues them.

::

   TRACE tile 12 table: union starts 1 cycle apart 186, 2 apart 1, 3 apart 0, more 0; busy 189 cycles; walker reads refused 1, 1 of them beside a union write
   TRACE tile 13 table: union starts 1 cycle apart 17, 2 apart 2, 3 apart 10, more 2; busy 55 cycles; walker reads refused 23, 11 of them beside a union write
   TRACE tile 13 lane 0: seam job pairs 75 before the first slot pair, 17 beside the slot; 84 pair-test cycles after the last slot pair; ...
   TRACE tile 14 stripe 1 idfill: bank accesses in merge 0 0 0 0, in idfill 512 512 519 512; done 571 cycles after its idfill began
   TRACE tile 15 table: 2 pairs in, 2 unions (2 writes), 2 started in SWEEP; sweep 269 cycles, merge 9 cycles after it
   LANE tile 12 stripe 3: first pair 136, last pair 2027, done 2036 cycles into PAIRS; 1892 pairs issued, 151 cycles without a pair, 6 lane or seam bank requests refused

Probe tiles
-----------

The generator checks each tile against the reference model: the conditions
met, no point dropped, and the model's two bank figures at 0. The one
exception is stripe 1 of tile 0, which has no pair job and whose four-point
lists each lie in one bank, so the model's figure for two list points in one
bank reads 768 there while no lane reads that stripe.

======================================================  =====  =====  =====  ======  ========
tile (``r43-probe-tiles.py``)                           B      P      S      cycles  bound
======================================================  =====  =====  =====  ======  ========
0, each band of 16 rows of stripe 1 in one bank         4,096  2,048  8      9,661   missed
1, 160 E jobs of two-point cells, hit on first pair     3,712  160    2      5,989   met
2, a 45 by 45 job in row 63 of stripe 3                 4,096  2,025  8      8,437   met
3, 155 such E jobs and a 42 by 43 job in stripe 0       4,096  1,961  8      8,638   missed
======================================================  =====  =====  =====  ======  ========

In tile 0, stripe 1's walks take 1,832 cycles after the merge against 538 to
541 for the other stripes, because the ten walkers meet in one bank at a time.
IDFILL is 1,837 cycles. In tile 1, stripe 0 issues all 640 pairs of its 160
jobs for 160 counted pairs, since a hit stops its job only when it reaches
the fourth pipeline stage. Tile 3 shows the same on a full tile, 2,415 pairs
issued for 1,961 counted, and PAIRS takes 2,445 cycles. In tile 2 the
scheduler reaches the job of row 63 205 cycles into PAIRS.

::

   TRACE tile 12 stripe 1 idfill: bank accesses in merge 3 0 0 0, in idfill 509 512 512 512; done 1841 cycles after its idfill began
   [151109000] ERROR MISS tile 12 case 0 took 9661 cycles, budget 8524
   LANE tile 13 stripe 0: first pair 15, last pair 654, done 660 cycles into PAIRS; 640 pairs issued, 27 cycles without a pair, 0 lane or seam bank requests refused
   LANE tile 14 stripe 3: first pair 205, last pair 2229, done 2237 cycles into PAIRS; 2025 pairs issued, 219 cycles without a pair, 0 lane or seam bank requests refused
   LANE tile 15 stripe 0: first pair 15, last pair 2429, done 2438 cycles into PAIRS; 2415 pairs issued, 30 cycles without a pair, 0 lane or seam bank requests refused
   [151109000] ERROR MISS tile 15 case 3 took 8638 cycles, budget 8524

The stripes that set these tiles' lengths had no refused lane or seam bank
request in PAIRS. The chain stripes of tiles 2 and 3 had one each, and
stripes 0, 2 and 3 of tile 0 two each, as the bench's short-list tile has.
In 14 of the 16 tiles of the ``budget`` run a stripe has 1 to 185 refused
requests in PAIRS, so the bench holds its tiles to the model's bank figures
rather than to the specification's definition of a bank conflict. All IDs of
the probe tiles were correct. The run ended ``BENCH FAIL`` on the two misses
and on the tile count of the copied ``reading.hex``.

The table before and after
--------------------------

=================================================  =============  ==========
table                                              one lane       over bound
=================================================  =============  ==========
specification at ``8bc3d69``                       8,844          320
second reading's rules (design review)             9,442          918
this run, H = 0, W = 0, u = 1                      10,359         1,835
this run with ID fill at 2 K + 7 + 20 (K = 256)    8,823          299
=================================================  =============  ==========

The last line is the table if the walkers kept the four banks busy together,
which tile 0 shows they need not. The rows at one lane are ingest 4,100,
pair test 2,078 + 3 H + W, sweeps 525, merge 547 (u = 1), ID fill 2,075 and
egress 1,034.

Still open
----------

* The pair test is not bounded. H is bounded only by the job count, and W
  (the scheduler's wait, the seam streams behind a parked row) not at all.
* The merge is not bounded, because u depends on the depth of the table's
  trees (1.72 on tile B).
* ID fill's row leaves out the row pass's own cycles. The walks themselves
  are bounded at 2 N + 7 bank accesses, which tile 0 nearly reaches.
* No joint bound was derived.
* The reference model still reports seam label pairs as links (V7).
* The probe tiles are not in the bench, so neither sign-off nor the coverage
  and mutant runs see them. They were not run on the netlists.
* Only six of the twelve bench runs were traced, and no other check of
  sign-off was run.
