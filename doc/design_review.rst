==========================
Ghaghara-CLU design review
==========================

The plan was reviewed against the requirements before design work, by readers
who had no part in it and who worked concrete cases through it. Findings R1 to
R11 were fixed in the plan. R12 to R16 came from a second reading of the plan,
in which nothing was run, and their status is that of the design as specified.
R17 to R19 come from the reference model's figures. Test cases named below are
the case files in ``tests/cases`` and their tiles, numbered from 0.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix or status
     - covered by
   * - R1
     - Table entries at or above the tile's point count are never rewritten.
       A 4,096-point tile sets parent[2000] = 1999, and a later short tile
       that asks for label 2000 gets 1999. After reset or scan a short tile can
       read a parent loop, and ID fill never ends.
     - serious
     - The sequencer writes every table word in every tile, in PAIRS for the
       words that ingest did not write. SRAM enables are held low while
       ``scan_en`` is high.
     - ``carry`` tiles 0 and 1 (labels 1999 and 2000 united, then a 3-point
       tile whose component asks the table for 2000), and a short first tile after
       reset from a random start
   * - R2
     - The count carry into the single-port count/base macro needs a read and
       a write. Points cycling over cells 0 to 3 bring a carry every cycle,
       and the high count bits keep the last tile's value.
     - serious
     - No read-modify-write of count/base in ingest. Lists end in a mark, and
       the count saturates at three and moves with the head.
     - ``carry`` tile 2 (points cycling over four cells of every stripe),
       tiles 3 and 4 (200 points in one cell, then one point in it)
   * - R3
     - Links two cells apart were sent to the top as label pairs. A legal
       lattice tile (192 single-point cells a stripe, 674 boundary pairs, 2
       sweeps) sent 1,480 pairs and took about 7,950 cycles.
     - serious
     - Links only between touching cells, followed by the sweep inside a
       stripe. Only seam label pairs, with repeats removed, reach the table,
       and stripes of opposite parity use opposite macros.
     - ``lattice`` tiles 0 to 2 (lattice, zigzag seams, zigzag with 2,047
       pairs and eight sweeps), cycles reported against 7,500
   * - R4
     - A stripe whose root gate is off neither resets nor clears. Stale
       occupancy of an idle stripe joins far-apart points of its neighbour,
       or a seam read to it never returns.
     - serious
     - Gates forced open during either reset. Every stripe clears occupancy,
       edge state and valids at each tile's end, and an inactive stripe gets
       no seam request and reads as empty.
     - reset with all gates closed, and ``carry`` tiles 5 and 6 (points on
       stripe 1's edges, then stripe 1 empty between active stripes)
   * - R5
     - The ``lite_clk`` divider has no workable reset. Reset by ``rst_n``, the
       lite flops never see their reset when both resets fall together.
     - serious
     - ``rst_n`` resets the divider and holds the lite domain in reset until
       two lite cycles after it ends. A core reset stops ``lite_clk``.
     - each reset alone and both together, mid-traffic and in each cycle of a
       lite transfer, and the four-state simulation script
   * - R6
     - A list step of two or three cycles halves the lanes. Two 45-point
       cells (2,025 pairs) take 2,025 cycles with two lanes, and a 1,000-point
       cell makes ID fill 2,000 cycles.
     - serious
     - A list step is a one-cycle loop timed at the slow corner, and lanes
       buffer four inner points.
     - placed timing of the loop at the slow corner, and ``dense`` tiles 0 and 1
       (2,025 pairs, 2,065 cycles of pair test estimated)
   * - R7
     - The power targets were undefined. Back-to-back quarter-load tiles run
       the busy stripe 2.2 times faster than at full load.
     - serious
     - All three loads at one tile period, quarter load as a 1,024-point tile
       in one stripe, at the typical corner. SLVT only where the slow corner
       needs it.
     - power scripts on the routed netlist at idle, quarter and full load
   * - R8
     - A one-cycle lite strobe is seen on two core edges, and a one-cycle core
       pulse can fall between lite edges.
     - minor
     - The core has no lite strobes: it reads the lite registers as levels,
       and its one event, DONE, is a toggle that the core holds until a lite
       edge has sampled it.
     - register strobes in each phase of the divider
   * - R9
     - A CELL_SHIFT or THRESH_SQ write during a tile mixes two grids, and a
       16-bit ``x - ORIGIN_X`` wraps.
     - minor
     - Configuration shadowed at a tile's first beat, 17-bit differences.
     - ``overflow`` tiles 4 and 5 (configuration written after beat 40 of the
       tile before), tiles 1 and 2 (extreme coordinates and origins, a
       distance above 2^32), tile 0 (4,200 points, stripe 2 over 1,024, 30
       unbinned)
   * - R10
     - Seam reads share single-port memories and the label read port with
       local users, with no arbiter.
     - minor
     - Every such port has a one-cycle arbiter with the seam as a requester.
     - ``dense`` tile 2 (cross-seam pairs during local walks)
   * - R11
     - The budget's ingest row did not equal 1,024, and SRAM timing rests on a
       typical-only model.
     - minor
     - Budget rows derived in the specification. SRAM slacks marked as
       estimates with margin.
     - *Ghaghara-CLU specification*, Cycle budget, and the run records
   * - R12
     - Walking a neighbour's list across a seam at about five cycles a point.
       A 1-point cell (15,20) in stripe 0 against a 1,000-point cell (16,20)
       in stripe 1, none in range, takes about 5,000 cycles.
     - serious
     - Adopted. The east stripe streams its list with its own walker at one
       point a cycle under credits. The model counts 1,000 pairs, a pair test
       of 1,040 cycles and a tile of 3,560 cycles; the RTL took 1,271 and
       3,656.
     - ``review`` tile 0
   * - R13
     - ID fill cannot finish in 512 cycles when one cell holds most of a
       stripe's points (900 points in one cell).
     - serious
     - Open. Two walkers take whole cells, so the 900-point cell still costs
       at least 900 cycles. The model predicts 1,026 cycles of ID fill (64 for
       the row pass, 962 for the walkers) and 2,638 for that tile. In a full
       tile such a cell puts about 450 cycles on the budget's ID fill row
       (1,026 against 576). ID fill now has ten walkers fed from a cell queue,
       but a list can only be walked from its head, because a second start
       point would have to be recorded at ingest and the point word has five
       spare bits. The tile's ID fill takes 1,032 cycles (1,039 before).
     - ``review`` tile 1, cycles reported
   * - R14
     - The seam flag can need almost twice as many sweeps as the labels. In an
       inverted V with its top at (8,0), a left arm to (0,8) and a right arm to
       (15,7), which has the only seam link, labels settle in 9 sweeps and
       flags reach every cell in 16.
     - serious
     - Adopted. Sweeps end on label changes, and ID fill takes the flag from
       each component's first cell, which is complete when the labels settle.
       Every other cell looks up its label's root entry, and an entry that was
       not written this tile means no root. Both tiles return the model's
       IDs.
     - ``review`` tiles 2 and 3 (the V as stated, and the V in stripe 1 with
       its root in stripe 0, where a missing flag changes the IDs), and the
       model's self-test and its second ID path
   * - R15
     - Stopping ``lite_clk`` during ``rst_n`` leaves old AXI4-Lite handshakes
       active at the first lite edge afterwards.
     - serious
     - Adopted. The lite ready and valid outputs are forced low from the
       first edge that samples ``rst_n`` low until the lite registers have
       been reset. That edge also stops ``lite_clk``.
     - ``rst_n`` in each cycle of a lite transfer, and an access in the first
       cycle after each reset
   * - R16
     - Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is never timed,
       although the lite registers then run on a different clock path.
     - serious
     - Adopted. Capture is a mode of the specification with its own
       constraints, ``clk`` at 10 ns and the divider bypassed.
     - timing of the capture mode at sign-off: the routed top meets setup
       and misses hold by 4.4 ps on one scan hop, listed as open
   * - R17
     - The first budget's ID fill row held only the walkers. The row pass (64
       cycles) and one root query at a time (about 8 cycles each) bring a
       full tile to 7,412 + 1.5 Q + 8 R cycles, which leaves room for about
       58 seam pairs rather than 100.
     - minor
     - Budget derived again in the specification.
     - ``workload`` tiles, ``FIGURE tile_cycles``
   * - R18
     - A zigzag of single-cell components along every seam gives 381 seam
       pairs and 128 flagged components in each middle stripe. With 2,047
       pairs and eight sweeps the model estimates 9,010 cycles, of which 1,024
       are root queries.
     - serious
     - Open. Listed as an expected miss.
     - ``lattice`` tile 2, cycles reported
   * - R19
     - Lists run in scan order, so the first hit of two linked cells often
       comes late. Of 25 lidar-like scenes drawn by the case generator
       (objects a free cell apart, at most 40 points each), 4 kept every
       stripe at or under 2,048 boundary pairs. The median largest stripe had
       2,273. With up to 120 points an object the largest stripe had 3,000 to
       7,000.
     - serious
     - Open. The workload keeps the four scenes that meet the conditions.
     - ``workload`` tiles and the case generator's draw count
   * - R20
     - The plan turns the two table macros to fit the spine band. The pins of
       fakeram_256x128 are M4 shapes on its west edge inside an obstruction
       of M1 to M4, so they can only be left along M4's own direction. Turned
       by 90 degrees, none of the table pins has an access point, and global
       routing of the top stops.
     - serious
     - Changed. Both tables stand upright at the west end of the die, beside
       stripe 0, with their pins facing east and a routing gap east of each.
       The die grows by about 9%, and the channels between stripes stay at
       10 um.
     - pin access of the tables in the top's global route
   * - R21
     - The sizing rule sets one lane (30,638 synthesized stripe cells against
       32,543 with two), but the budget's 7,500 cycles were planned for two.
       With one lane the workload tile takes 9,565 cycles.
     - serious
     - Open. Listed against the tile-time goal.
     - ``workload`` tiles, ``FIGURE tile_cycles``
   * - R22
     - Two touching 45-point cells with no pair in range give 2,025 boundary
       pairs in one cell pair. One lane walks a cell pair, so the pair test
       takes at least 2,025 cycles whatever the lane count, and the full tile
       took 8,147 cycles.
     - serious
     - Open. Splitting a cell pair's inner chunks over lanes would help only
       with two lanes or more.
     - ``dense`` tile 0 in a full tile (bench run ``seams``)
   * - R23
     - ``stripe_bank_xbar`` called the static function ``bank_bit`` from two
       combinational processes. A function that is not automatic keeps one
       copy of its variables, so by the language's rules the two callers share
       its input, and the reader that writes the sign-off's mutant netlist
       did exactly that, after which its copy of the stripe stalled. ID fill
       wrote ``cell_id[12*first_cell +: 12]`` with a variable part-select,
       which the same reader turned into a negative-offset select that its
       simulator read as zero.
     - serious
     - Changed. ``bank_bit`` is automatic, and the cell IDs are written
       through a loop of fixed selects. The equivalence run of the changed
       RTL against the frozen design's placed netlist passes (scan_en held
       low), so no other behaviour moved.
     - the mutant step's bench runs, rebuilt module by module; equivalence
   * - R24
     - The top's grid fed its 1.6 um M8 and M9 straps from single points
       under each bump; most of the top's drop lay in those two layers.
     - serious
     - Changed. Each rail has groups of 2 um straps (three on M9, two on M8),
       and each bump feeds the M9 straps under its 16 um pad. Drop at the
       top's own cells fell from up to 8.3% to 0.7%.
     - sign-off's drop runs on the top before and after

Review of the tile-time changes
===============================

The pair test (two job slots a lane), the seam merge with root queries sent
during the merge, and ID fill (ten walkers, a cell queue, a defer mode with
catch-up) were changed to bring the workload within the one-lane bound. The
specification with those changes was then read against the requirements by a
reader who was given only those two documents. Findings F1 to F27 are that
reading. The tiles of ``findings.hex`` (played by the bench run ``cases``) were
written for them from the specification, and the phase lengths below were
measured with ``tb/checks/phase_lengths.sv`` on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - finding
     - severity
     - status
     - covered by
   * - F1
     - The budget's conditions (eight sweeps, 2,048 boundary pairs, no bank
       conflict) do not bound the seam pairs Q or the root queries R, so a
       tile that meets them can exceed the bound. The zigzag tile with 2,047
       pairs and eight sweeps is such a tile.
     - serious
     - Withdrawn as a reading of the limit. The conditions do bound both
       (three seam links for each edge cell, so Q is at most 570, and R is
       at most 128 a stripe), and the bound holds for every tile within them.
       The budget is now derived as a worst case (specification, Cycle
       budget), and the tile stays a listed miss until the design meets it.
     - ``seam_budget`` tile 0
   * - F2
     - A lane gives well under one pair a cycle on jobs with short lists,
       so the pair test can exceed M + 40.
     - serious
     - Confirmed. The lattice tile's pair test takes 2,273 cycles against
       714, and the workload's 186 to 273 cycles over M + 40. Every workload
       tile still meets the bound (8,276 to 8,388 cycles).
     - ``seams`` (lattice), ``workload``, phase lengths
   * - F3
     - The last union can still be writing when ID fill starts its queries.
     - serious
     - Passes. Every ID matches the model.
     - ``findings`` tile 0
   * - F4
     - With a long merge the defer pass may end before ID fill, and the
       catch-up may never start.
     - serious
     - Passes. ID fill ends after 530 cycles with every ID right.
     - ``findings`` tile 1
   * - F5
     - A hit of a finished job may arrive after its slot took the next job.
     - serious
     - Passes on IDs. The overlap was built into the tile but not traced.
     - ``findings`` tile 2
   * - F6
     - Beats of a cancelled seam stream may be taken by the next stream.
     - serious
     - Passes. A stale beat would add a false link.
     - ``findings`` tile 3
   * - F7
     - A streamed list pays the seam round trip for each job, so a job across
       a seam tests far under one pair a cycle.
     - serious
     - Confirmed. Review tile 0 takes 1,270 pair-test cycles against 1,040.
       In the zigzag tile each of 190 seam jobs waits about 10 cycles for its
       first beat, which costs 1,290 to 1,500 cycles a west stripe, because
       the seam unit opens one stream at a time. Open, listed with F1.
     - ``cases`` (review tile 0), ``seam_budget``
   * - F8
     - History in the merge filter, the kept seam roots and the query walkers
       may survive into the next tile.
     - serious
     - Passes. Two equal zigzag tiles in a row give equal IDs.
     - ``findings`` tiles 4 and 5
   * - F9
     - Root entries share count/base words with link masks and old data.
     - serious
     - Passes.
     - ``findings`` tile 6
   * - F10
     - Two unions in a row on one table word may lose the first write.
     - serious
     - Passes. Both entries end as 655.
     - ``findings`` tile 7
   * - F11
     - A component that needs eight sweeps to spread gives nine sweeps.
     - minor
     - Not tested as a full tile.
     - none
   * - F12
     - The pair count order can be read two ways, which moves the count of
       tested pairs.
     - minor
     - Open, wording.
     - none
   * - F13
     - One job runs on one lane, so the two-lane figures fail for one huge
       cell pair.
     - minor
     - Open, does not apply at one lane.
     - none
   * - F14
     - The SRAM power figures rest on enable rates of an earlier RTL.
     - minor
     - Open. The rates in the sign-off configuration were not measured again.
     - none
   * - F15
     - 1.5 cycles a union needs every walk to end after one read.
     - minor
     - Confirmed. The zigzag merge takes 787 cycles against 636.
     - ``seam_budget``
   * - F16
     - The pair test also copies heads and reads label rows, which takes
       at least 128 cycles whatever M is.
     - minor
     - Confirmed. 272 cycles against 40, inside the bound.
     - ``findings`` tile 8
   * - F17
     - The place of the stripe number in an ID is not stated.
     - minor
     - Passes. The point gets ID 229.
     - ``findings`` tile 7
   * - F18
     - The count of outstanding queries is ambiguous.
     - minor
     - Not tested.
     - none
   * - F19
     - A middle stripe's label port serves four requesters in the merge.
     - minor
     - Confirmed in the merge length of F15.
     - ``seam_budget``
   * - F20
     - The east stripe's column-0 flags may start late for a link at row 63.
     - minor
     - Passes for a first cell at row 58. Row 0 needs more sweeps than a case
       file holds.
     - ``findings`` tile 0
   * - F21
     - Two rules name different owners for a prefetched chunk.
     - minor
     - Not tested.
     - none
   * - F22 to F27
     - Notes on where tile time starts, the 900-point cell's 62 extra
       cycles, the example's seam-pair count, the sweep limit, the order of
       sweeps and lanes, and the full list of bank requesters.
     - note
     - F23 measured (1,032 cycles against 1,026). The others are not acted on.
     - none

Review of the worst-case budget
===============================

The cycle budget was rewritten as a worst case over every tile within the
conditions, and the pair test (start buffers for short jobs, several seam
streams in flight) and the seam merge and ID fill (one-cycle table walks, label
reuse, a faster catch-up) were specified anew. The changed specification and
its interface were then read against the requirements by a reader who had no
part in the change and was given only those documents. The reader worked
concrete tiles by hand and with small models of the union unit and the lane.
Findings W1 to W12 are that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - finding and failing case
     - severity
     - fix and status
     - test
   * - W1
     - The budget says every tile within the conditions must finish within
       8,524 cycles, while its own rows add to 9,265. A full tile with one
       1,024-point cell in stripe 0, 2,048 pairs and eight sweeps in stripe
       1 takes 8,817 cycles by the specification's rules (8,693 with a
       900-point cell).
     - serious
     - Fix: store entry slots of a long list at ingest so that several
       walkers split it. Changed: four trackers count the points beyond a
       cell's third and mark an entry at every 128 counts, seven at most, so
       no walk is longer than 258 points, and the ID fill row falls from
       1,040 to 528 cycles (r31). The largest-cell tile takes 8,369 cycles
       and the 1,024-point cell tile 8,369 on the freeze.
     - ``budget`` run, the largest-cell tile and ``bound.hex`` tile 0
   * - W2
     - The union walk as written cannot reach one union a cycle. On zigzag
       seams an NE' pair walks three entries and an SE' pair waits for the
       previous write, so 570 pairs take about 1,134 table cycles, and the
       east label rows are read 190 times a seam.
     - serious
     - Fix: forward the word being written to a read of the same macro, keep
       the roots of the last row's three pairs of each seam, and read each
       east row once with three rows kept. Changed: a union walk now decides
       from the table's output in the cycle the word returns, and the merge
       asks each east row once, so the zigzag tile's 381 pairs take 406
       merge cycles, not 787 (r24). Kept roots of a whole row were not built.
     - ``budget`` (zigzag tiles), merge length
   * - W3
     - The specification puts the merge in MERGE (phase table, pair
       credits) but counts it from the second-last sweep (budget). Run under
       the sweeps, pairs must be sent again whenever either label changes,
       the east label reads would stall the east stripe's sweep, and a west
       stripe that settles early would stop before the east labels are final.
     - serious
     - Fixed: the merge runs from SWEEP on. The sweep passes every changed
       edge label on at write-back, the east ones over the seam's ``lab_``
       ports, so no sweep read is taken. A link is sent again after a change
       of either label, once a whole pass has left its rows unchanged. A
       merge whose own stripe settles early runs on until MERGE, when every
       east label is final. The row is max(Q - 32, 0) (r33). The RTL gives
       the model's IDs where the west stripe settles in two sweeps and the
       east in eight.
     - ``cases`` (``review2`` tile 6)
   * - W4
     - The ID fill row max(2K, C) + 16 is not an upper bound. 448 deferred
       cells behind a flagged first cell in every row take at least 824
       cycles of ID fill (8,601 cycles for the tile), root queries need up
       to 192 read cycles on one table macro, and walkers contend for banks.
     - serious
     - Fix: derive the row from defer checks, catch-up, query reads per
       macro and bank accesses; give walkers a bank priority; keep a flop
       vector of flagged first cells so that a check costs nothing. The
       catch-up now reads its next row ahead and skips root writes no later
       cell reads (r24). The row pass now hands out four cells a cycle and
       writes root words beside its lookups (r35). The root-query tile takes
       8,409 cycles and the deferred-cell tile 8,424 on the freeze. The row
       still does not bound the row pass's own cycles or idle banks, so the
       finding is open on paper.
     - ``budget`` run, the root-query tile and ``bound.hex`` tile 1
   * - W5
     - A lone job with a long inner list and a short outer list pays two
       cycles at every chunk change (a 682 by 3 point job: 2,256 to 2,426
       cycles against 2,086), and across a seam a stream round trip at each
       chunk (about 3,790 cycles).
     - serious
     - Fix: keep an outer list of up to eight points in the slot, and start
       the next chunk's outer walk or stream as soon as its inner points are
       in. Confirmed on the RTL first: 2,480 pair-test cycles inside a stripe
       and 4,019 across a seam against 2,086. Changed: the next chunk's outer
       walk or stream starts behind the current chunk, and the outer queue
       holds four points (r32). The pair tests take 2,137 and 2,146 cycles;
       the chunk change across a seam is free only while the stream's round
       trip is at most 10 cycles (Pair test row).
     - ``cases`` (``review2`` tiles 7, 8), ``bound.hex`` tiles 2 and 3
   * - W6
     - Four start buffers and eight tags cannot hide a 10-cycle seam round
       trip when every row ends with three seam jobs: 2,001 one-pair jobs
       take 2,136 cycles against 2,041 in a model of the lane.
     - serious
     - Fix: state the round trip and the start latency, and size the start
       buffers and tags to them (8 and 16 at 10 cycles). The lane has eight
       start buffers and sixteen tags (r37), and the specification's Pair
       test row derives the seam jobs' term from the start wait. The
       seam-job tile takes 8,446 cycles.
     - ``budget`` run, ``bound.hex`` tile 4; ``seams``, ``seam_lists.hex``
   * - W7
     - State kept from tile to tile (the merge's repeat filter, the last east
       answer, the table's kept labels and roots, the query walkers' kept
       roots, the row pass's root cache) can drop a pair or give a stale
       root in a tile that repeats the last one.
     - serious
     - Fix: clear all of it at a tile's first beat. The RTL gives the model's
       IDs on three back-to-back pairs built from the finding's cases; which
       kept state it clears was not traced, and the row pass's root cache is
       not aimed at by any tile.
     - ``cases`` (``review2`` tiles 0 to 5)
   * - W8
     - MERGE can end while the last union still walks, so a query can read
       a table that is not final.
     - serious
     - Fix: a stripe is done only when its pair credits have returned and
       the union unit is idle with its last write made. Covered in the RTL
       by F3's tile and by the finding's own case, both with the model's IDs.
       The rule is now in the specification's Seam merge section.
     - ``findings`` tile 0, ``cases`` (``review2`` tile 11)
   * - W9
     - A hit while the slot fetches the waiting job's first chunk: "stops its
       walker" and "the chunk is kept" disagree, and a cut chunk would lose
       a point.
     - serious
     - Fix: stop the walker only while it walks the hit job's own lists.
       The RTL already did, and the Pair test section now says so. A tile
       tries 26 hit positions a stripe with the model's IDs, but no trace
       shows that a hit landed during a fetch.
     - ``cases`` (``review2`` tile 9)
   * - W10
     - "No bank conflict" depends on the design's own schedule, so a design
       that adds conflicts exempts tiles from the bound, and the bench cannot
       know in advance which tiles are held.
     - serious
     - Fix: judge the condition on the reference model's schedule. The bench
       holds every tile that the model marks as within the conditions.
     - every run that holds tiles to BUDGET
   * - W11
     - Whether a query stays outstanding until its answer is taken is not
       stated. If it ends at the answer, eight flagged first cells in two
       rows can overflow the four-entry answer queue.
     - serious
     - Fix: a query stays outstanding until the row pass takes its answer.
       The RTL counts it so, and the ID fill section now says so (F18 noted
       the same ambiguity). The RTL gives the
       model's IDs with eight flagged first cells in rows 0 and 1 during a
       long merge.
     - ``cases`` (``review2`` tile 10)
   * - W12
     - Smaller contradictions: Q is 570 (190 a seam), not 576; the Structure
       section's requester count and the lane's start buffers disagree with
       Pair test; the interface's outstanding list requests against a lane's
       four streams at two lanes; the sweep count's reading of "settle within
       eight sweeps"; the issue cycle of a hit job's stage 1; where "written
       in this tile" is stored.
     - minor
     - Corrected: Q is 570 in the figures, the Structure table lists four
       requesters and eight start buffers a lane, the interface gives four
       outstanding list requests a lane, the conditions say that the count
       includes the last sweep, a hit job issues no pair in the hit cycle,
       and a flop a root word marks it written in the tile.
     - none


Review of the budget on the freeze at 8bc3d69
=============================================

After the list entries, the parked row, the eight start buffers, the merge
under the sweeps and the four-cell hand-out, the changed specification and
its interface were read again against the requirements by a reader who had
no part in the change and was given only those three documents. The reader
worked tiles by hand and with small single-thread models of the union unit,
the lane's streams and the list entries, and recomputed every figure of the
table (its rows add up to 8,843 cycles, as the specification says, and
L = 258 held on 20,000 random stripes). Findings V1 to V10 are that reading.
The testbench's tiles all meet the bound on this freeze (run r34), but the
reader's tiles A and B were not yet run on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - finding and failing case
     - severity
     - fix and status
     - test
   * - V1
     - The merge row and the seam unions of Work hidden assume one union a
       cycle, but the Seam merge section's own rules give less: a write
       holds its macro's port, so a fresh union that reads both macros after
       a write takes two cycles, and a walk climbs one entry a cycle.
       Tile A (776 points in one cell of stripe 0, single-point path cells
       in columns 8 to 15 of stripes 0 to 2 on odd rows, two-point cells in
       column 0 of stripes 1 to 3 on even rows, a 1,892-pair job in stripe
       3; eight sweeps, P at most 2,025, no bank conflict) has 188 seam pairs
       that take 591 table cycles by the text, so the merge ends 542 cycles
       after the sweeps and the rows give 8,824 cycles.
     - serious
     - Fix: a write bypass or a separate write port so that the next union
       never waits for the write, or trees flattened on union; otherwise
       the merge row at the table's real rate and a joint bound. The freeze
       of ``d41c941`` holds union writes in a buffer and keeps recent roots
       and root words: tile A's 188 unions take 189 table cycles, MERGE ends
       143 cycles after the sweeps and the tile takes 8,344 cycles (r41,
       r43). The merge row is now written with u, the table cycles a union,
       traced at 1.01 (tile A), 1.03 (zigzag) and 1.72 (tile B). Open: u is
       not bounded, because a walk climbs one entry a cycle and the
       conditions do not bound tree depth, and no joint bound is derived.
     - Tile A, held to 8,524 cycles, with the union start cycles traced
   * - V2
     - Pair test row's claim that eight start buffers hide the seam term at
       a round trip of up to 11 cycles needs eight open streams, but a lane
       keeps four. Tile B (one point at the west edge of stripe 0 on odd
       rows, two-point east cells on even rows, a 1,892-pair job beside
       them, P = 1,986, one sweep) runs its 63 seam jobs at 0.51 pair a
       cycle and ends its pair test at 2,070 cycles against P + 40 = 2,026.
     - serious
     - Fix: eight streams a lane with an eight-deep serving queue, or the
       stream-limited rate listed among the unbounded effects. Run r37
       measured no change from eight streams on the testbench's tiles. The
       freeze keeps four. Tile B's pair test takes 2,132 cycles against
       P + 30 = 2,016, of which 32 are pairs issued after hits and 84 are
       cycles without a pair after the long job (r43). The rate is listed
       among the unbounded effects as part of W in the pair-test row. Open.
     - Tile B, pair test held to P + 40
   * - V3
     - ID fill's row counts one read and one write-back a point, but a walk
       also reads the marked point that ends it, which that point's own walk
       reads again. The trackers put every entry of a single long cell in
       one bank: a flagged 1,024-point cell has its entries at slots 130,
       258, ..., 898, all in bank 2, which needs 519 accesses, so the row is
       535 cycles, not 528.
     - serious
     - Fix: stop a walk when its next pointer equals a slot of the entry
       table, or make the row 2 K + 7 + 16. Settled in the text: ID fill's
       row counts the seven marked reads as 2 N + 7 + 20. The tile's bank 2
       made 519 accesses in IDFILL on ``d41c941`` (r43). The walk was not
       changed. The row itself is not a bound (see the freeze at
       ``d41c941`` below).
     - a flagged 1,024-point cell, bank 2's accesses in IDFILL
   * - V4
     - The hand-off row counts four phase changes, but the change into
       EGRESS passes the same port registers (a stripe's IDFILL done goes
       out and the phase code comes back), and egress's 10 cycles name only
       the slot reads, ID queues and packing. Every tile is undercounted by
       about 8 cycles.
     - serious
     - Fix: a hand-off row of 45 cycles, or egress started without that
       round trip. Settled in the text: each row now counts its phase as the
       sequencer does, and the 13 cycles from the last ID fill done to the
       first result beat, traced on every tile of r43, are 4 in the ID fill
       row and 9 in egress's 10. Egress was not changed.
     - cycles from the last IDFILL done to the first result beat
   * - V5
     - ID fill's done rule named only the walkers, the cell queue and the
       ready entries. A stripe built to the text could report done in
       IDFILL before the row pass has taken its first answer, with two
       flagged single cells across seam 0 (both IDs 271) still unwritten.
     - serious
     - Fixed in the text: done also needs the row pass past row 63 with no
       row left behind. The RTL already waited for that.
     - the tile of the finding; ``findings`` and ``review2`` tiles with
       flagged single cells
   * - V6
     - At three or four lanes a stripe can have 12 or 16 list requests out,
       while the serving stripe queues eight and ``east_rq`` has no ready or
       credit, so a ninth request is lost and the pair test hangs.
     - serious
     - Fix: a shared credit of eight a stripe at the east edge, or a queue
       of 4 x LANES. Open for more lanes. The one lane built has four, and
       ``clu_stripe`` now stops elaboration at any LANES other than 1.
     - elaboration at LANES = 3 fails in synthesis, the simulator, Verilator and
       the Yosys reader, and passes at LANES = 1
   * - V7
     - Q is named seam label pairs and Work hidden speaks of 570 unions, but
       a link is sent again after each quiet pass that follows a change of
       its labels: a four-cell chain beside seam 0 sends E' of row 4 twice.
       The merge row still holds, because it rests on marks.
     - minor
     - Fix: define Q as seam links and count pairs separately in the model.
       Settled in the text: Q is the seam links (570) and seam label pairs
       have no bound. The merge row rests on Q, because after the sweeps
       each link sends at most one pair. The tile sent 2 pairs for its 1
       link on ``d41c941`` (r43). Open in the model, whose seam-pair figure
       still counts links.
     - the finding's tile, pairs and links reported by model and RTL
   * - V8
     - ``spn_sweeps`` is 4 bits and was not stated to saturate, so a
       17-sweep chain could read 1 and pass as within the conditions.
     - minor
     - Fixed in the interface: the count stays at 15. The RTL already did.
     - a 17-cell chain, SWEEPS reads 15
   * - V9
     - The interface listed the merge as a requester of the label read
       port, which Seam merge says it never reads, and Memories gave every
       single-port macro a seam requester, which count/base does not have.
     - minor
     - Fixed in the text.
     - none
   * - V10
     - R names both the flagged first cells (figures table) and the stream
       round trip (Pair test row).
     - minor
     - Fix: rename one of them. Settled in the text: the flagged first
       cells are F, and R stays the stream round trip.
     - none

Recomputed with the reader's rules, the table adds up to 9,442 cycles at one
lane (pair test 2,088, merge after the sweeps 1,122, ID fill 535, hand-offs
45), 918 over the bound. It does not add up with any margin.

On the freeze of ``d41c941`` the table was rewritten at the rates traced on
the RTL (run r43). It adds up to 10,359 cycles at one lane, 1,835 over the
bound, with no pair issued after a hit, no idle cycle in the pair test and
one union a table cycle. The pair-test, merge and ID fill rows are not
bounds. Two probe tiles within the conditions miss the bound on this freeze.
One puts each band of 16 rows of a stripe in one bank, so that ID fill takes
1,837 cycles and the tile 9,661. The other holds 155 jobs that hit on their
first pair and issue three more, and takes 8,638 cycles.

Review of the record of the freeze at 8bc3d69
=============================================

The record of run r34, the second reading above and both pictures were read
against the requirements, with no flow run. Findings C1 to C5 are that
reading, and the status column gives what the freeze of ``d41c941`` settles.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - finding
     - severity
     - fix and status
     - test
   * - C1
     - The reader's tiles A and B and the measurements of V3 and V4 had not
       run on the RTL, so the passing tiles said nothing about them.
     - serious
     - Run on the RTL and both netlists of 8bc3d69 (r39): tile A missed at
       8,867 cycles, B, V3 and V7 met. The union unit's write buffer (r41)
       and ID fill's lookups by label (r42) bring tile A to 8,344. The
       table rewritten from traces (r43) does not add up, and two of its
       probe tiles miss the bound. Open.
     - tiles A, B, V3, V7 and the probe tiles in the ``budget`` run
   * - C2
     - ``m_axis_tready`` reached three clock-gate enables through logic, and
       the ECO closed the path only by skewing those gates' clocks.
     - serious
     - Fixed: the ready and the point stream's inputs end in registers
       beside their pins, and the ECO's clock buffers are gone.
     - ready toggling, long stalls and ready after each reset in the bench;
       the top's setup with no ECO clock buffer
   * - C3
     - The stripe's bench saw it only through the top's ports, where an
       egress read past the last slot cannot be seen.
     - serious
     - Fixed: the stripe's own bench puts it as the design inside a shell
       of the top, with a monitor of its port rules counted in the verdict
       (r40, r44). Its draw catches 26 of 30 on the bench before the probe
       tiles.
     - the stripe's mutant check
   * - C4
     - At three or four lanes a ninth list request would be lost.
     - minor
     - Fixed by an elaboration check that refuses any lane count but one.
     - elaboration at LANES = 3
   * - C5
     - The top's picture hid the stripes, channels and tables under M7.
     - minor
     - Fixed: partitions and tables outlined and named, M7 in outline.
     - the README picture

Review of the record of the freeze at d41c941
=============================================

The record of run r45, the records r46 to r48, the pending list, the top's
functional constraints and ECO script and both pictures were read against
the requirements, with no flow run. Findings D1 to D4 are that reading, and
the status column gives what the freeze of ``7959b3e`` settles.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - finding
     - severity
     - fix and status
     - test
   * - D1
     - Two probe tiles within the conditions miss the bound: ID fill's ten
       walkers handed cells one bank at a time (tile 16, 9,661 cycles) and
       early-hit jobs holding the lane beside a 42 by 43 job (tile 19,
       8,638). Bench, gate-level simulation, coverage and mutants stay open
       at both levels.
     - serious
     - Fixed in the freeze of ``7959b3e``: ID fill's cell queues by bank and
       rows left behind by bank (r46), start buffers that give way (r47).
       Tiles 16 and 19 take 8,506 and 8,375 cycles, every tile of the bench
       meets the bound on the RTL (r49). The 63 ps of the synthesis
       estimate were a 64-step chain in the marked-row search, now a tree;
       two more paths were restructured with the same cycle behaviour
       (r49). The stripe's outline was derived again from its new content.
       The stripe's mutant draw on this freeze catches 23 of 30, under 26:
       open, as a pending row.
     - ``budget`` run on the RTL and both netlists; placed slow-corner
       timing; whole sign-off at both levels (r50)
   * - D2
     - The worst case by phase adds up to 10,359 cycles at one lane, 1,835
       over the bound, with the pair test, the merge and ID fill not
       bounded by the conditions.
     - serious
     - Not fixed in this freeze, as planned. The fixes change rates, not
       the rows' terms; the ID fill rate on the probe tile was traced again
       (677 cycles after the merge, r49). The own pending row stays.
     - own row ``budget:worst_case_table``
   * - D3
     - The condition of no bank conflict counts only the lanes and the seam
       server, while tile 16's cause is a conflict of ID fill's walkers.
     - minor
     - Fixed in the text: the specification's budget section says which
       requests the condition counts (a lane's, its start walkers' among
       them, and the seam server's), that ID fill's refused reads do not
       count, and that the bench holds the tiles with refused lane or seam
       requests to the bound too, which is stricter than the condition.
     - the specification's budget section
   * - D4
     - The flow's port hold budgets differ from sign-off's by port, and the
       ECO pads port registers by name, so a receiving team reads two
       budgets.
     - minor
     - Fixed in the text: the integration notes say that the hand-off
       constraints are sign-off's and list each flow-only offset and the
       ECO's padding with its reason.
     - the integration notes' ports section

Review of the record of the freeze at 7959b3e
=============================================

The README, the records r49 and r50, the pending list, the stripe's walker,
the interface's seam edges, the specification's lane section and both
pictures were read against the requirements, with no flow run. Findings E1
to E4 are that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - finding
     - severity
     - fix and status
     - test
   * - E1
     - The stripe's draw catches 23 of 30 (26 needed). Survivor 9 would send
       a counted piece one beat too long, yet no tile asks for a piece
       shorter than its list; 10 and 12 are reached by no check; 18, 23, 27
       and 32 break service rules that nothing checks.
     - serious
     - Partly fixed. The ``seams`` run asks stripe 1's west edge for pieces
       of lists (catches 9) and checks the order and first spacing of its
       east requests (catches 10). Survivors 12, 18, 23 and 27 change only
       cycle counts and every port sequence stays the design's; 32 changed
       nothing in the runs and is left to sign-off's proof. 25 of 30, open
       as a pending row (r51).
     - stripe mutants inside sign-off (r51, r53)
   * - E2
     - r50 is not one run: the top was run again after the disk filled, and
       flat timing, load power and the drops were not taken.
     - serious
     - Fixed: stale folders removed (a build takes about 16 GB), one record
       run of one commit with every own check (r53). A first attempt was not
       taken because flat timing was killed for memory (r52).
     - ``make signoff --record`` (r53)
   * - E3
     - The README's table lacks the power, clock gating, idle SRAM, drop,
       SLVT and layer targets.
     - minor
     - Fixed: the Release 1.1 section lists every target with r53's figure.
     - README
   * - E4
     - The lane's registered in-flight flags were checked only for five
       cycles from reset and by identical cycle counts.
     - minor
     - Fixed: proven by induction, with a negative control (r51).
     - ``make prove-lane-flags``

Review of the record run r53
============================

The README, the records r51 and r53, the pending list, the seam-job and
served-list tiles with their port checks, the lane-flag proof and the
specification's Pair test section were read against the requirements, with no
flow run. Findings G1 to G3 are that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - finding
     - severity
     - fix and status
     - test
   * - G1
     - In r53 every check of both levels passes but the stripe's draw, 25 of
       30 (26 needed). Survivors 23 (a start buffer not passed over for one
       cycle after its pair) and 27 (the younger of two start buffers read
       first) move the east requests that wait behind full start buffers by
       2 to 10 cycles, but the seam-job tile judged only its first four
       requests.
     - serious
     - Fixed: the Pair test section gains Start buffer cycles at the ports,
       the latencies that the design keeps at the east port, and the stripe
       bench holds all 143 east requests of the seam-job tile to the cycles
       and rows of a model of those rules, with the east neighbour's beats
       as its input. It catches 23 and 27 (r54).
     - ``seams`` run on the RTL and the stripe's netlist; stripe mutants
       inside sign-off (r54, r55)
   * - G2
     - Survivors 18 (an ID fill walker counted in a bank it does not read)
       and 12 (an ingest tracker of count 1 missed) move root queries and
       IDFILL done by 0 to 12 cycles, and no tile holds either to a cycle.
     - minor
     - Open: the ID fill and List entries sections fix the queue choice
       and where entries fall, but not ID fill's cycle latencies, so no
       port event's cycle follows from the text. Both survivors are named
       in the README and the testbench notes; the draw meets its bar
       without them (27 of 30, r54).
     - none
   * - G3
     - A bench monitor of the service rules inside the design, offered in
       E1's fix, is closed to the stripe's bench, which may not reach inside
       the design.
     - minor
     - Withdrawn from E1; the rules are held at the ports by exact cycles
       (G1).
     - none needed

Review of release 1.1
=====================

Release 1.1 was read against the requirements, the AMBA AXI4 handshake and
reset rules and IEEE 1364-2005 at its ports, its constraints and its bump map.
Findings H1 to H9 are that reading and the runs named in them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - finding
     - severity
     - fix and status
     - test
   * - H1
     - A core reset alone dropped an owed BVALID and RVALID without their
       handshake, and cleared them on the first lite edges after it, so the
       register master waited for ever.
     - serious
     - Fixed: BVALID, RVALID and the read data are reset by
       ``s_axil_aresetn`` alone and are not masked; the readies and irq
       stay masked while the interface is in reset.
     - ``reset_core``, ``reset_both``
   * - H2
     - A tile that ended while ``s_axil_aresetn`` held the interface in
       reset did not set DONE, so ``irq`` never rose for it.
     - serious
     - Fixed: a tile end seen in a register reset is owed to DONE until the
       release, however many tiles end in it; a core reset clears the debt.
     - ``reset_lite``
   * - H3
     - STATUS.BUSY fell about ten cycles after the other core values, when
       the clear phase ended.
     - minor
     - Fixed: BUSY falls at the tile's end with them.
     - every run, ``registers``
   * - H4
     - From a random start state ``m_axis_tvalid`` could stay high one edge
       into the core reset, because the result port's valid registers sat
       behind the egress gate, which opens one edge late.
     - minor
     - Fixed: those registers run on the free clock, as the point port's do.
     - ``make power-up-starts`` (1,000 random starts)
   * - H5
     - Seven names were used before their declaration, which a strict
       reader refuses; the project's readers accepted them.
     - minor
     - Fixed: declared first.
     - ``make rtl-strict``, in ``make ci``
   * - H6
     - The bump map gave each rail its own 50 um pitch, 195 supply bumps
       where one 50 um array over the die holds 80, and the map check held
       no spacing.
     - serious
     - Fixed: one 50 um array of 80 sites in a checkerboard of the rails,
       held to its pitch by ``make check-bump-map``. The top drops 1.20%
       VDD and 1.11% VSS (share 1.7%), both levels 2.02% and 1.89% at 1.25
       times full load (limit 3%), with the grid below M9 unchanged (r57).
     - ``make check-bump-map``, ``make check-bump-map-cases``
   * - H7
     - ``scan_en`` was a case constant in every signed-off mode, so no path
       from it was timed.
     - serious
     - Fixed: shift and capture time it with the test budget at both levels
       and flat; its paths are the worst setup paths there, +2,326.7 ps in
       the stripe and +3,117.4 ps at the top (r57).
     - sign-off's slack, flat timing
   * - H8
     - The stripe left 33.09% of its M6 height to the top, and the check
       passed from 32%.
     - minor
     - Fixed: 34.6%, and the check fails below one third.
     - ``make check-floorplan``
   * - H9
     - The tile-time bound is not met for every tile within the conditions:
       a 4,096-beat tile of early-hit seam jobs against 32-point east lists
       takes 9,273 cycles (r56).
     - serious
     - Open, with the worst case by phase (r43); no design change made.
     - probe of r56, outside the bench's runs
