Budget review tiles and mutant tests
====================================

The review of the worst-case budget (*Ghaghara-CLU design review*, Review of
the worst-case budget) found four serious cases without a full-size tile: a
1,024-point cell beside a stripe of 2,048 pairs (W1), deferred cells behind a
flagged first cell in every row (W4), a lone 682 by 3 job (W5) and three seam
jobs at every row end (W6). Each is now a 4,096-point tile of
``tests/cases/bound.hex``, written by ``model/gen_cases.py`` and played by the
bench run ``budget`` after the tiles of ``budget.hex``. Every tile settles in
eight sweeps, counts at most 2,048 pairs in each stripe and has both of the
reference model's bank figures at 0, so each is held to 8,524 cycles.
``gen_cases.py --verify`` passes on all twelve case files (with
``seam_lists.hex`` below), and the ten files from before this work are
unchanged byte for byte.

Tiles on the present RTL
------------------------

The RTL is the freeze of ``4991a49``. The tile times come from sign-off's
bench check (``signoff run signoff/clu_top.toml --only design,bench -j 3``
and the same for ``clu_stripe``), which passes ``design`` at both levels and
leaves ``bench`` open on the run ``budget`` alone. The phase lengths come from
a Verilator build of the same bench with ``tb/checks/phase_lengths.sv``
compiled beside it, run as ``clu_tb +test=budget +period_ns=1.25``. That build
was made for measurement only and is not part of the repository.

====  ==============================  ======  =====  =====  =====  ======  ======  ======
tile  case                            cycles  pairs  sweep  merge  idfill  egress  result
====  ==============================  ======  =====  =====  =====  ======  ======  ======
0     zigzag, eight sweeps (bench)    8,650   2,198  525    406    388     1,033   miss
3     zigzag (``lattice.hex`` 2)      8,726   2,238  525    406    424     1,033   miss
4     short lists                     8,444   2,159  525    9      618     1,033   meets
5     root queries                    8,774   2,195  525    405    516     1,033   miss
6     900-point cell                  8,870   2,159  525    9      1,044   1,033   miss
7     1,024-point cell (W1)           8,919   2,159  525    9      1,093   1,033   miss
8     deferred cells (W4)             8,958   1,960  525    405    935     1,033   miss
9     682 by 3 inside stripe 1 (W5)   8,941   2,422  525    9      852     1,033   miss
10    682 by 3 across seam 0 (W5)     10,470  3,961  525    9      842     1,033   miss
11    seam jobs at row ends (W6)      8,718   2,433  525    9      618     1,033   miss
====  ==============================  ======  =====  =====  =====  ======  ======  ======

Ingest takes 4,100 cycles in every full tile. The port-visible lines of the
run give the same split without the sequencer, for example::

  tile 7: ingest 4096 cycles from first to last point, 3801 from last point to first result, egress 1024 from first to last result
  tile 10: ingest 4096 cycles from first to last point, 5352 from last point to first result, egress 1024 from first to last result

Each new tile misses where the specification's own worst case says it should:

* W1 (tile 7). The specification's rules give 8,817 cycles. A list is walked
  from its head, so ID fill takes 1,093 cycles for the 1,024-point cell,
  against 618 in the short-list tile that has the same three other stripes.
* W4 (tile 8). Every row of stripes 1 and 2 leaves eight cells behind in
  defer mode (a seven-cell component with a flagged first cell and a flagged
  east edge cell), so 128 root queries a stripe are answered only after a
  405-cycle merge, and ID fill takes 935 cycles. The review gave at least
  824 cycles of ID fill.
* W5 (tiles 9 and 10). The lone job's 2,046 pairs take 2,422 pair-test
  cycles inside a stripe and 3,961 across a seam, against 2,088 in the
  specification's table. The review's small tiles (``review2.hex`` tiles 7
  and 8) took 2,480 and 4,019 and still met the bound because they hold 685
  points. In tile 9 the 682-point cell also takes ID fill to 852 cycles.
* W6 (tile 11). With two-point cells on the east side of every seam, each of
  the 190 seam jobs of a west stripe opens its own stream, and the pair test
  takes 2,433 cycles against 2,159 for the same pairs without seam jobs. A
  first version with one-point east cells took 2,195 cycles and met the bound
  at 8,479, because the lane reuses a one-point list that it already holds.
  The opposite case, two-point west and one-point east edge cells, so that
  every seam job's inner list is one kept remote point, is the tile of
  ``seam_lists.hex``. It meets the bound at 8,456 cycles and is held to it in
  the run ``seams``, where it catches the stripe's mutant 32 (below).

Three cases cannot be built whole within the conditions, and each tile is
built as near as the bounding condition allows (*Testbench*, Worst cases of
the tile bound, gives the details). The W4 tile holds seven-cell components, because eight-cell ones
would take a west stripe to 2,087 pairs, and a column of eight cells gives
the eighth sweep. The W5 tiles hold no other job in the job's stripe. The W6
tile holds 2,047 pairs in stripe 3, which owns no seam job.

The budget run takes about 3 s of simulation with the five tiles, and the
twelve runs together about 23 s in the final bench check (the eleven runs
that print their time add up to 20.1 s).

Mutants
-------

Sign-off's mutant check needs every run to pass, and the run ``budget`` fails
on its listed misses, so the check was run outside sign-off as in r26: an
uncommitted copy of each level's configuration and design description adds
``+activity`` to the run ``budget``, which turns its misses into notes::

   signoff run build/cfg/clu_top.toml --only mutants -j 3 --out build/signoff/mutants-top-after
   signoff run build/cfg/clu_stripe.toml --only mutants -j 3 --out build/signoff/mutants-stripe-after

"Before" is main at ``c9939d8`` (RTL ``4991a49``), run from an export of that
commit. "After" is this branch at ``170ec33``. The draw is the same in both,
mutant for mutant, since the RTL is the same. In both runs the check found
nothing failing under its pending row, because with ``+activity`` every run
passes.

=======================================  ============  ============
figure                                   before        after
=======================================  ============  ============
top, drawn mutants caught                26 of 30      29 of 30
top, control mutants caught              19 of 20      19 of 20
stripe, drawn mutants caught             27 of 30      28 of 30
stripe, control mutants caught           18 of 20      18 of 20
run time at -j 3, top                    1,215 s       1,066 s
run time at -j 3, stripe                 552 s         559 s
=======================================  ============  ============

Both levels already met their bars (26 of 30 and 14 of 20) before this work,
the top with no margin. The top's 24 of 30 in r26 was on the RTL before the
lane changes, whose draw differs.

Survivors before, and the test that answers each:

=====================================================  ======================================
survivor                                               test
=====================================================  ======================================
top 10: the second table walker's word valid stuck     ``table``: on every seam two pairs
at 1, so a union writes a root's word that it knew     seven rows apart share the east label,
without a read from a stale copy                       whose known root becomes a child, so
                                                       the root's word must be read first.
                                                       Caught: tile 9 point 0 ID 02f6,
                                                       expected 028e.
top 26: the lite clock mux's select stuck at 0         ``registers``: ``lite_clk`` must equal
                                                       ``clk`` while ``test_mode`` is high.
                                                       Caught: it differs in 32 of 64 half
                                                       cycles.
top 34: a lane slot's next-chunk pointer after an      ``seams``: S jobs of two eight-point
adopted job, bit 6 stuck at 0                          lists whose only close pair lies on
                                                       the second inner chunk. Caught: point
                                                       88 ID 0104, expected 00c4.
stripe 32: the lane's test for a one-point remote      ``seams``: the tile of
inner list never true, so every seam job whose inner   ``seam_lists.hex`` held to the bound.
list is one remote point opens its own stream          Caught: 8,555 cycles against 8,524
                                                       (8,456 without the mutant).
=====================================================  ======================================

The first attempt at top 10 put the two pairs in consecutive rows and did not
catch it: the second pair entered the table's next-pair register while the
first union still ran, so its label was not yet known. Seven rows apart, the
first union has finished.

Survivors left, and why no port test reaches them:

=====================================================  ======================================
survivor                                               reason
=====================================================  ======================================
top 28: stripe 2's ID fill walker 7 reported not       With four banks a stripe's walkers
ready when free, so stripe 2 walks with nine           read and write back at most two points
walkers                                                a cycle, so a tenth walker adds little.
                                                       The budget tiles move by -5 to +6
                                                       cycles and one ``seams`` tile by +1,
                                                       with the same IDs. The specification
                                                       bounds no phase to a few cycles.
top 93 (control): the second table walker's known      A known label is then read from its
flag cleared one cycle into every union                root instead, which gives the same
                                                       root. Every tile time of ``table``,
                                                       the known-root tile included, is
                                                       unchanged.
stripe 6: egress takes a point count that is a         Egress reads one row past the last
multiple of four as one more row                       slot. No result differs and every tile
                                                       time of ``table`` is unchanged. r26
                                                       caught it only by counting IDs at the
                                                       stripe's spine port, which sign-off's
                                                       design check refuses.
stripe 9: the seam walker's count end one step late    As r26 found, only a remote inner list
                                                       is limited by the count, and it holds
                                                       one or two points, so its end mark
                                                       stops the walk in the same step.
stripe 99 (control): the merge's kept east row         A ``table`` check aimed at it (the
marked valid at a tile's start                         last east row asked in one tile is the
                                                       first asked in the next, with a new
                                                       label) passes with the mutant, with
                                                       the same tile times. Why the kept
                                                       answer is not used there was not
                                                       found.
stripe 110 (control): the seam port's start            As r26 found, a list request always
register loaded only when no request is valid          starts at the cell's head, so the
                                                       stale value equals the new one in the
                                                       bits that are used.
=====================================================  ======================================

Each new check was seen failing: the three ``table``, ``registers`` and
``seams`` checks on their mutants above, and the check that ``lite_clk``
divides again after ``test_mode`` falls on a scratch copy of the bench that
leaves ``test_mode`` high (0 rising edges in 32 cycles). The check of a kept
east answer across tiles was not seen failing.

The timing and result comparisons above were made by compiling this branch's
bench against each mutant run's own mutated design and running single runs
with ``+signoff_mutant=N``. Mutants 14 and 91 of the stripe draw were set
aside by sign-off's rule (a bank's write enable with ``scan_en``) and
redrawn.

Not run
-------

Sign-off's gatesim was not run with the new tiles, since this work built no
netlist. The tiles are expected to miss on both netlists as on the RTL, and
the pending rows say so. Coverage was not run.
