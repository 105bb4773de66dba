==========================
Ghaghara-CLU specification
==========================

Ghaghara-CLU is the Euclidean point clusterer of a robotics lidar SoC. It takes
tiles of up to 4,096 lidar points on a 64-bit AXI4-Stream, bins them into a
64 x 64 grid of coarse cells, joins points into components and returns one
16-bit component ID per point on a second 64-bit AXI4-Stream. It is built in
ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C).

The block is one top level, ``clu_top``, with four copies of a hardened
partition, ``clu_stripe``. Each stripe owns 16 grid columns (stripe 0 is the
westmost) and holds up to 1,024 points. The top bins and dispatches the points,
merges components across the three stripe seams in an equivalence table, and
packs the results. Registers sit on a 32-bit AXI4-Lite port. The ports and
registers are specified in *Ghaghara-CLU interface*, and the reference model
in ``model/clu_model.py`` implements the function and the figures defined here.

Function
========

Points and binning
------------------

A point is four signed 16-bit values: x, y, z and intensity. Intensity is
carried on the input beat but never used or stored. With the tile's
configuration (CELL_SHIFT, ORIGIN_X, ORIGIN_Y, THRESH_SQ) a point falls in the
cell

   col = (x - ORIGIN_X) >>> CELL_SHIFT, row = (y - ORIGIN_Y) >>> CELL_SHIFT

where both differences are formed as 17-bit signed values, so no coordinate and
origin pair can wrap. The point is binned when both differences are zero or
positive and col and row are below 64. Otherwise it is unbinned. The global
index of a cell is g = row * 64 + col. Its stripe is col[5:4], and its local
index inside the stripe is {row, col[3:0]}.

Tile and stripe caps
--------------------

A tile is framed by ``s_axis_tlast`` and every beat of it is one point.
Points are numbered in arrival order from 0. They are handled as follows, in
this order of precedence:

#. A point numbered 4,096 or above is dropped, whether or not it would bin.
#. An unbinned point is counted as unbinned.
#. A binned point whose stripe already holds 1,024 points of this tile is
   dropped.
#. Every other point is stored in its stripe.

Dropped and unbinned points get the ID 0xFFFF, take part in no link, and are
counted in the DROPPED and UNBINNED registers. Tiles of more than 65,535 beats
are outside this specification.

Clustering rule
---------------

Two stored points belong to one component when a chain of links joins them.
There are two kinds of link:

* All points of one cell are linked.
* Two occupied cells that touch (8-neighbourhood, across stripe seams too) are
  linked when at least one pair of points, one from each cell, has
  dx^2 + dy^2 + dz^2 <= THRESH_SQ. Each difference is a 17-bit signed value,
  the sum is a 36-bit unsigned value, and THRESH_SQ is a 32-bit unsigned value.
  These point pairs are the boundary pairs, and the test of a cell pair ends
  at its first hit.

The host should set the cell side (2^CELL_SHIFT) at least equal to the
clustering distance (the square root of THRESH_SQ). Every pair within the
distance then lies in one cell or in touching cells, and the only
approximation is that the points of one cell are always joined. The rule
defines the IDs for any THRESH_SQ. With a larger distance, pairs in cells that
do not touch are never linked. A larger THRESH_SQ is legal input: the IDs
follow this rule and the cycle budget applies.

The ID of a component is the global index of its lowest-indexed cell, zero
extended to 16 bits. IDs therefore do not depend on where the stripe seams lie.

Results
-------

IDs return in arrival order, four to a beat, with the ID of the earliest point
in bits 15:0. A tile of B beats gives ceil(B / 4) result beats. The unused
lanes of the last beat hold 0xFFFF, and that beat carries ``m_axis_tlast``.

Configuration
-------------

CELL_SHIFT, ORIGIN_X, ORIGIN_Y and THRESH_SQ are copied into core shadow
registers with the values they held when the tile's first beat was accepted.
A write completes at the lite edge at which ``s_axil_awready`` and
``s_axil_wready`` accept it, and the register holds the new value from that
edge. A register write that completes at that edge or later takes effect from
the next tile.

Tile phases
===========

The top sequencer drives one phase code to all stripes. A stripe is active in a
tile when it stores at least one point. An inactive stripe skips every phase
after INGEST, its root clock gate stays closed, its neighbours send it no seam
request, and its edge state reads as empty.

.. list-table::
   :header-rows: 1
   :widths: 8 14 50 28

   * - code
     - phase
     - work
     - ends when
   * - 0
     - IDLE
     - nothing
     - a tile's first beat is accepted
   * - 1
     - INGEST
     - binning, dispatch at one point a cycle, point store, list insertion,
       occupancy, arrival tags to the equivalence table
     - tlast is accepted and the dispatch pipeline is empty
   * - 2
     - PAIRS
     - lanes test boundary pairs and record link masks, heads move to the
       count/base macro, the top writes every table word that ingest did not
       write
     - every active stripe is done and the table is initialised
   * - 3
     - SWEEP
     - label sweeps until a sweep changes no label, the west stripe of each
       seam sends seam label pairs as the edge labels change, the table
       unites them
     - every active stripe is done
   * - 4
     - MERGE
     - the west stripe of each seam sends the seam label pairs still owed,
       the table unites them, ID fill starts
     - every active stripe is done and the table's pair queues are empty
   * - 5
     - IDFILL
     - root queries for flagged components, ID fill finishes writing the ID
       into every point word
     - every active stripe is done
   * - 6
     - EGRESS
     - IDs return in arrival order
     - the last result beat is accepted
   * - 7
     - CLEAR
     - stripes clear occupancy, edge state and port valids
     - every active stripe is done

Points within a stripe go into slots in their order of arrival at the stripe
(slot = arrival count, bank = slot mod 4). Each cell keeps a list of its points,
newest first. The lanes test the cell pairs of a stripe in row order. For an
occupied cell c the pairs are E, SW, S and SE inside the stripe, and for a cell
in local column 15 with an active east neighbour also E', SE' and NE' across
the seam. The west stripe of a seam owns every test across it.

In a cell pair the inner list is the one with the lower saturating count
(1, 2, or 3 for three or more), and cell c on a tie. The inner list is taken in
chunks of up to four points, and the outer list is walked once for each chunk.
Pairs are counted outer point by outer point, and within one outer point in
inner list order. The count stops at the first hit. This count is the number of
boundary pairs that the reference model reports. A lane may test a few more
pairs of a job before its first hit takes effect (see Pair test), and those
are not counted.

Each sweep takes every label from the previous sweep only (strict Jacobi
order), over the in-stripe links, so a label moves by one cell per sweep. The
first sweep starts from each cell's own index. Links across seams are not
followed. The sweep count includes the last sweep, which changes nothing. A
seam flag starts on every edge cell with a seam link and spreads with the label
over the same links. ID fill reads the flag at each component's first cell
(the cell whose label is its own index). When the labels have settled, the
first cell has heard from every cell of its component, so its flag is complete
even where flags elsewhere are not.

Seam merge
----------

The merge runs from the start of SWEEP. Each sweep hands every edge label
that it changes to the merge at write-back: column 15 to the stripe's own
merge, column 0 across the west seam on the ``lab_`` ports, two cycles later.
The merge keeps both edge columns in flops, starting from each edge cell's own
index as the first sweep does, and one mark for each seam link (E', SE' and NE'
of every row). At the start of SWEEP every link is marked. A change of the
own label of row r marks the three links of row r, and a change of the east
label of row r marks E' of row r, SE' of row r - 1 and NE' of row r + 1. A
mark set in the cycle that its link is taken stays set, so every link is sent
after the last change of either label.

A marked link waits until its group of eight rows (rows 8g to 8g + 7) is
quiet, which is when a whole pass of the sweeps has gone over the group
without changing a label that one of its links reads. Every active stripe
writes one row a cycle from the same cycle on, so the merge follows the front
from its own write-back and lets it run on after its own sweeps end. The
front passes group g in the cycle after row 8g + 10 is written (counting on
into the next pass), when every change of that pass has reached the copies. A change in the group clears it,
and it is quiet at its second pass after the last change. Every group is
quiet from MERGE on. Among the marked links of quiet groups the merge takes
the one of the lowest row, E' before SE' before NE', clears its mark, reads
both labels from the copies in the next cycle and sends the pair (own label,
east label). It drops a pair equal to one of the last four that it sent.

A pair formed from labels that a later sweep replaces is still correct,
because both labels name cells of the two linked components, and the pair of
final labels is sent as well. Such pairs are held back, because every one of
them leaves the old root under the new, lower label, and a label that falls
in every sweep would leave a chain as long as the sweep count for the next
walk to climb. The last sweep of a stripe changes no label, so no label
reaches the merge after the stripe's sweeps end, and MERGE waits only for the
marks still set and the pairs in flight. A stripe reports MERGE done once no
mark is set and its last pair has left, and it sends no pair after that. Up
to four pair credits can still be out then. The top leaves MERGE only when
every active stripe is done, its pair queues are empty and the union unit is
idle with its last write made, so every credit has returned when IDFILL
starts and no root query reads a table that a union still changes. The stripe
does not wait for its credits, because the top's condition already covers
every pair in flight and the wait would lengthen a tile that ends on its last
seam pairs. The merge never reads the label rows and sends no request across
the seam.

The table unites one pair at a time, and takes the next pair from its queue
while the union before it runs. A walk issues its first read in the cycle in
which the union starts, and decides its next step from the macro's output in
the cycle after each read, so it climbs one entry a cycle. A union whose two
roots are each found by one read, or known, writes in the cycle after it
starts, and the next union starts in that same cycle.

A union write does not take the macro's port. It goes to a buffer of three
words for each macro, and reaches the macro in a cycle in which no walk reads
that macro, or ahead of the walks once all three words are held. A write to a
word that the buffer holds replaces it there. A walk that reads a held word
takes the buffer's copy, and whether it does is decided in the cycle of the
read, from the buffer and the union write of that cycle. A held word never
goes to its macro in a cycle in which a walk reads that macro, so the copy is
still held when the word returns, and every read of a union sees every write
before it. The union unit is idle only with the buffer empty, so MERGE ends
after the last write has reached its macro, and the root queries and tag
reads, which read the macros directly, never see an old word.

The table also keeps the roots of the last 16 labels that it united, and the
words of the last four roots that a union left where its walk had read them.
Each union write moves every
kept root that it makes a child to the new root, and writes a kept word of
the same address as well, so a kept root is always its label's current root
and a kept word always equals the table's. A label of the next pair that is
kept starts at its root, known without a read, and where the root's word is
kept too, the union can rewrite that root without reading it. A pair taken in
the cycle of a write that makes its kept root a child takes the new root. A
root that the union finishing in the same cycle makes a child is walked from
as a start instead, and a kept word that the same write changes is not used.
An entry changes only while it is a root, so a former root of a label always
stays on the label's path to its current root.

On the V1 tile of the design review (run r41) the 188 seam unions took 189
table cycles with one read refused, and MERGE ended 143 cycles after the
sweeps, 10 cycles after the last pair reached the table. The SE' unions,
whose two roots are each one read away, and the NE' unions, whose roots and
higher root's word are kept, took one cycle each but one, which took two.

ID fill
-------

ID fill has four parts that run at the same time: a query scan, a row pass,
an entry label reader and ten list walkers. It starts with MERGE, because it
changes nothing that the merge reads. The table queues root queries from then
on but answers them only in IDFILL, when it is final.

Until the table answers, the row pass runs in defer mode. It hands every cell
whose ID is its label to the walkers and leaves behind the cells that need an
answer: the flagged first cells, the cells whose first cell is one of them in
the same row, and the cells whose first cell lies in an earlier row that holds
a flagged first cell. At its first row end in IDFILL, if that row is one of
rows 0 to 31, the row pass goes back over the rows that left cells behind, in
order, and takes only those cells (catch-up). It then takes the remaining rows
whole (normal mode). From row 32 on, defer mode instead goes on to row 63
before catch-up, and no normal rows follow, because re-reading the few rows
left costs less than writing the root words that normal rows could need. A row
that leaves cells behind is read twice, and the answers are used in the order
they were asked. Where no cell has been left behind when the table opens, the
remaining rows are taken in normal mode at once.

The query scan reads the label rows in order, ahead of the row pass, and sends
a root query for every flagged first cell (occupied, flag set, label equal to
its own index), in row order and within a row from column 0. Up to four
queries are outstanding, and a query stays outstanding until the row pass
takes its answer, so the four-entry answer queue cannot overflow. The table
answers each stripe's queries in the order they were sent, and the answers
wait in that queue until the row pass takes them.

The table has a query walker for each stripe and queues up to four queries a
stripe. The table does not change in IDFILL, so a walker keeps the last two
roots it found, and a walk ends at an entry that is its own parent or one of
those roots. Like the union walks, a query walker decides its next step from
the macro's output in the cycle after each read, so a query whose label is a
root or one of the kept roots is answered in the cycle after its read, and the
walker starts the next query in that cycle.

For each row the row pass reads the labels, flags and heads. In defer mode,
once a flagged first cell has been seen, each label whose first cell lies in an
earlier row takes one cycle to check that row, for all the row's cells that
carry it. A defer row that hands out no cell, while the table is still
closed, ends in the cycle in which that is decided, and the next row is read
in that cycle. In catch-up and in normal
mode, each cell taken gets its ID as follows:

* A flagged first cell takes the next answer from the queue. Two flagged
  first cells of a row take two answers in one cycle when both are queued.
* Another cell whose component's first cell lies in the same row takes that
  cell's ID. Where that first cell is not flagged, its ID is the label and
  no cycle is spent.
* Any other cell takes the root entry of its label from the count/base
  macro (words 128 to 255, indexed by label), read through a one-word cache.
  A flop for each of the 128 words, cleared when ID fill starts, records
  whether the tile has written it. An entry of a word not written in this
  tile means the ID is the label, and while no root word has been written in
  the tile no cycle is spent.

The cells that still need an ID after the answers are settled one label a
cycle. The lowest such cell names the label, and every cell of the row that
carries the same label takes its ID in that cycle, because the label alone
decides the ID. A label whose root word is not in the cache waits two more
cycles for the read. The row goes on to its hand-offs in the cycle that
settles its last label. On the V1 tile (``reading.hex`` case 0) each odd row
of stripe 1 holds one flagged first cell and seven more cells of its
component, and catch-up takes 334 cycles over the stripe's 64 rows, about 5.2
a row (the row read, the decision, the answer, one lookup cycle in the odd
rows and 1.7 hand-out cycles). With one cycle for each cell it took 551
(run r42).

In normal mode the row then writes the root words of those halves that hold a
flagged first cell, and so does catch-up where normal rows follow it. Where
none follow, catch-up writes only the halves that a cell of a later row waits
for. Such a cell was left behind in defer mode, because its first cell lies in
an earlier row that holds a flagged first cell, and it marked that first cell's
half then. Defer mode has then seen every row, so every cell that will read a
root word has marked its half before catch-up begins. The first root word due
is written in the cycle that takes the row's last answer, with that answer
taken straight from the answer queue, and the second in the next cycle of
the row's lookups or hand-offs. The row ends only once both are written, so a
later row never reads a stale word.

The row puts its cells into four cell queues of eight entries, one for each
bank, by the bank of the cell's head slot. It takes the next four cells in
column order in each cycle in which the queue of every bank that holds a head
of the row holds at most four. The walkers take at most two cells a cycle,
from two different banks. A walker takes from the queue of the bank in which
the fewest walkers read, and a queue gives no cell while five walkers read in
its bank, because one walker whose list stays in a bank already keeps that
bank busy with its reads and write-backs. The queues therefore fill while a
row is handed out and keep the walkers busy through the row pass's own cycles
between rows (the row read, the decision and the answers). The row pass skips
empty rows at one a cycle, and reads the next row in the cycle in which it
hands out the current row's last cells (in catch-up, the next row that left
cells behind). A walker that reads the end of its list takes the next cell in
the same cycle. A walker reads one point a cycle, and the crossbar writes the
point back to its bank in the next cycle, from the bank's own output with the
walker's ID in the ID field.

In normal mode the row pass also spreads the walks over the banks. A row in
which every cell takes its label as ID (no flagged first cell, and no cell
whose first cell lies in an earlier row) writes no root word and no other row
waits for it, so it can be taken at any later row end. The load of a bank is
the number of walkers reading in it and the cells in its queue, as counted
in the cycle before. In its first hand-out cycle such a row is left behind
when every bank that holds one of its heads has a load of two or more while
another bank has less, and it is marked for each of those banks. Once the
rows read in normal mode have shown a head in all four banks, a row end goes
to the lowest row marked for a bank whose load is below two, ahead of the
next row in order. Until then the row pass keeps to the order, because the
bank found last sets the length of ID fill. A marked row that is read again
can be left behind again, except after row 63, when the marked rows are
taken in turn, those of a bank whose load is below two first. On the probe
tile that puts each band of 16 rows of stripe 1 in one bank (``probe.hex``
case 0) the walks of stripe 1 end 677 cycles after the merge, against 1,832
with one queue in row order (run r46).

A long list is also walked from its entries (see List entries). A walk from the
head or from an entry ends at the end of the list or at the next marked point,
which it reads but does not write back, because that point starts another
walk. The mark survives the write-back, so a walk that reaches a marked point
after its own walk has passed it still stops there. An entry takes its ID in
one of two ways:

* At the start of ID fill, a small reader fetches each entry's label row
  in entry order, and the row of the label's first cell where the cell is
  not a first cell itself. Where that first cell has no seam flag, the label
  is the ID and the entry is ready. On the label port these reads rank below
  the row pass and above the query scan.
* Otherwise the entry takes the cell's ID when the row pass hands the cell
  to its cell queue.

A ready entry goes to the lowest idle walker ahead of the cell queues, one a
cycle. ID fill is done when the row pass has passed row 63 with no row left
behind or marked, so that every flagged first cell has taken its answer,
every walker is idle, the cell queues are empty and no ready entry waits.

List entries
------------

Ingest records up to seven entries, points from which a cell's list can be
walked besides its head, so that several walkers share a long list. The label
rows count a cell's points only up to three, so the points after a cell's
third (the counted points) are counted in four trackers, each holding a cell
and a count.

* A counted point of a tracked cell adds one to its tracker's count.
* A counted point of another cell takes over the tracker with the lowest
  count (the lowest-numbered on a tie) and sets it to that count plus one.
  A free tracker has count 0.
* A point whose new tracker count is a multiple of 128 is an entry. Bit 62 of
  its word (the entry mark) is set, and the entry table keeps its cell and
  slot in the order made.

The trackers are cleared at the end of every tile. The update takes one cycle
beside the head read-modify-write, so ingest keeps one point a cycle.

A list segment is a walk's share of a list: from the head or an entry down to
the next older entry or the end. Its bound L follows from the counts:

* Each counted point raises exactly one tracker count by one, so the counts add
  up to the counted points, at most 1,024 - 3 = 1,021. That allows
  floor(1,021 / 128) = 7 entries.
* The lowest count never falls and is at most 1,021 / 4, so a takeover sets a
  count of at most 256.
* A cell loses its tracker only while its count is the lowest, so a later
  takeover gives it a higher count. The counts of a cell's counted points
  therefore rise, by one at each hit, and every multiple of 128 that they
  reach makes an entry.
* A cell's counts can pass a multiple of 128 without reaching it only at a
  takeover, which lands at 256 or below, so 128 is the only multiple that
  can be passed. A segment then holds at most 2 x 127 + 1 = 255 counted
  points, and the oldest segment also holds the cell's first three points.

L is therefore 258 points. A 1,024-point cell has seven entries, and its
list is walked by eight walkers.

Pair test
=========

The scheduler (``stripe_pairs``) reads each label row with the occupancy of
that row and the next, and forms the row's jobs in the order E, SW, S, SE for
each cell from column 0 to 15, then E', SE' and NE' for column 15. A job names
the inner and outer list heads, the saturating counts of both lists, which list
(if either) lies across the seam, and a tag. It goes to the first lane that can
take it, at most one job a cycle. The scheduler keeps the pair bits of eight
rows and runs up to six rows ahead of the link masks it writes. A row's mask
word is written once every job of the row has returned its result, and it
also holds the S, SW and SE bits of the row above, so the mask words are
written in row order.

A long job would hold its row's mask word and, with it, the window. When the
window is full and the mask row still has jobs out, that row is parked
instead: the pair bits of the row above and of the parked row are copied out
of the eight rows, and the results of its remaining jobs set bits in the
copy. Its mask word is skipped, and so is the next row's, whose pair bits are
copied as well once that row is complete. The mask words that follow are
written in order as before, and the window moves on. When the parked row's
last job returns its result, its two mask words are written from the copies,
ahead of any other count/base write. One row is parked at a time, and the
pair test does not end while a row is parked.

The scheduler moves to the next row in the cycle in which the row's last job
is dispatched. When both label rows of the next row are already held, its jobs
are formed in that same cycle, so its first job can be dispatched in the next
cycle and a row change costs no cycle. Otherwise the jobs are formed once the
label row arrives. The two head words of a row (heads and counts in the
count/base memory) are written as soon as its label row is held, up to one row
ahead of the row whose jobs are formed, and a mask word goes before them at
the count/base port. A row change waits only until both head words of its own
row are written.

Each lane has eight start buffers, one waiting job, two job slots and one
distance pipeline. Every job enters a start buffer. A job whose two counts are
both 1 or 2 is short, because both of its lists are then known exactly, and it
is tested from its start buffer without a slot. Any other job goes on to the
waiting job and from there to a slot. A job that finds the waiting job free and
no other such job in the start buffers moves there in the cycle it arrives.
The start buffers are served oldest first in each of the uses below. In the
test step a start buffer whose job has a pair in one of the pipeline's first
three stages is passed over while another ready job has none there. The pairs
of ready short jobs then go out in turn, and a job that hits on its first pair
issues no other pair while another short job is ready.

.. list-table:: Start buffer of a short job
   :header-rows: 1
   :widths: 22 78

   * - step
     - work
   * - read
     - the inner and the outer list are read up to their counts, a local list
       by the lane's inner or outer start walker and a neighbour's list by a
       seam stream from its head
   * - test
     - once every point is in, the pairs go to the pipeline outer point by
       outer point, and within one outer point in inner list order
   * - free
     - after the job's last pair, or when the job hits

Each start walker has its own requester at the bank arbiter, after the two
slots. A start walker on the last read of a counted list starts the next list
in the same cycle, so that back-to-back short jobs read one point a cycle on
each walker and a one-pair job needs no more than one cycle of each. A start
buffer takes a new job in the cycle in which its job issues its last pair.

The first pair of a short job with local lists can issue three cycles after
the job enters its start buffer. A list across the seam adds the stream's
round trip R, counted from the request to the first point (10 cycles with an
idle neighbour), so such a job's first pair follows its entry by R + 1 + n
cycles for a remote list of n points, 13 cycles for the two-point lists of the
seam-job tile. The start buffers are sized so that these waits are spent while
other jobs are tested (see Pair test row).

The jobs of a one-point cell follow each other with that cell as their inner
list, and reading it again for each of them would take the inner walker's
bank from the outer walker. A job whose inner list is one local point
therefore takes that point, when it enters its start buffer, from the inner
walker if the walker is reading it or delivers it in that cycle, or from the
last one-point list the walker delivered. It is then not read again.

A slot holds one job. It has an inner buffer of two chunks (eight points), an
outer queue of four points and a list walker of its own, which has its own
requester at the bank arbiter. A slot that is free takes the waiting job at
once, slot 0 first.

.. list-table:: Slot states
   :header-rows: 1
   :widths: 18 82

   * - state
     - work
   * - IDLE
     - no job
   * - FILL
     - waiting for an inner chunk (up to four points) from the walker or the
       seam stream
   * - OUTER_START
     - the walker starts on the outer list's head
   * - RUN
     - pairs of the chunk go to the pipeline, outer point by outer point and
       within one outer point in inner buffer order
   * - SEAM_OUTER
     - waiting for the lane's seam stream to be granted for the outer list

The walker reads the next inner chunk into the spare half of the buffer as
soon as it is free: when the job starts, and in RUN once the outer walk has
read its last point. Once the spare half is ready and the walker has
delivered its last point, the walker starts the outer list again from its
head, and its points queue behind those of the current chunk. For an outer
list across the seam the slot requests the next stream as soon as its current
stream has ended and a next chunk is known to follow (the spare half is in
use or the inner list has not ended). After the pair of the chunk's last
outer point with its last inner point, the spare half becomes the current one
and the slot stays in RUN, so the next chunk's first pair can follow in the next cycle.
Where the next outer walk or stream has not been started by then, the slot
goes to OUTER_START (or SEAM_OUTER) and the next chunk's first pair follows
two cycles later. The slot waits in FILL while the spare half is still
filling, and marks the pair as the job's last and becomes free when the inner
list has ended.

A slot on its last chunk whose walker is free fetches the waiting job's first
chunk into its spare half while the other slot is busy. It then takes that job
and starts the outer walk in the same cycle. If the other slot becomes free
first, the other slot takes the job and the fetched chunk is dropped.

The pipeline takes one pair a cycle. The two slots take turns when both have a
pair, and the start buffers take every other cycle when they and a slot both
have one. The other requesters' pairs therefore fill the cycles in which a slot
starts a job. An outer walk reads only while the slot's outer queue has room
for the point with the read already in flight, and a point that arrives can go
to the pipeline in the cycle it arrives. A stream point is taken only while
the queue has room. Walker starts are decided from registered state only, so
the one-cycle list step loop does not grow.

The hit of a pair is known in the fourth pipeline stage and carries the job's
tag. In that cycle the slot or start buffer that holds the job issues no
pair and stops, and every pair of the job in the first three stages is
discarded. A slot also empties its outer queue, gives up its seam stream and
stops its walker, unless the walker is fetching the waiting job's first chunk.
That chunk belongs to another job, so the fetch goes on and the chunk is kept.
The result (link or no link) goes
to the scheduler with the tag when the job hits or when its last pair leaves
the pipeline without a hit.

A list across the seam comes from the east stripe as a stream (see the seam
ports in *Ghaghara-CLU interface*, Stripe ports). A lane can have up to four
streams open, and they return in the order requested. A short job's stream is
requested as soon as the job is in its start buffer, so its wait is spent
while other jobs are tested, and its one or two points land in the start
buffer. A one-point cell of the neighbour's edge is the remote list of up
to three jobs (E', SE' and NE' of three rows), so the lane keeps the last two
one-point lists delivered, with their rows. A short job whose remote list is
one point takes it from there, or waits for a stream of the same row that is
already open, and opens no stream of its own. The slots have one stream at a
time, slot 0 first when both ask, and a slot's request goes before a start
buffer's. A slot can ask for its next stream in the cycle in which its open
stream delivers its last point. A chunk from a slot's stream fills the spare
half in place of the walker. A neighbour list is inner only
when its count is 1 or 2, so it takes one stream, and a neighbour's outer list
is streamed once for each inner chunk. When a slot's job hits, its stream keeps
its place in the order, and the lane reads out the rest of it and drops it.
PAIRS done can rise while a stream of a job that has already hit is still
open. A live stream keeps its job's tag busy, which holds back the row's mask
write, so the pair test cannot end while a job without a hit still streams.
Such a stream is dropped, the stripe sends no list request after PAIRS done,
and the phase change ends the stream at the east stripe's server and clears
the receive buffer. No pair and no ID is lost, and the stripe does not wait
for the stream's last beat.

A lane has sixteen tags. The scheduler gives each job a free tag of its lane,
and can give the tag to a new job in the cycle after the job's result. The
mask word of a row waits for that result's link bit as well. A lane holds at
most 15 jobs at once (eight start buffers, the waiting job, two slots and four
pipeline stages), so a free start buffer never waits for a tag.

Start buffer cycles at the ports
--------------------------------

The rules above fix the cycle of every east request of a lane whose jobs are
all short, once the cycles are known in which the east neighbour returns its
beats. The design keeps the following latencies, so that a testbench can hold
the east port to them with the neighbour's own serving delay as its input:

* A job enters a start buffer in the cycle in which the scheduler hands it to
  the lane. The scheduler hands over at most one job a cycle, in job order,
  in each cycle in which it has the next job formed and a start buffer is
  free or issues its job's last pair.
* From the next cycle the job can have a start walker and ask for its stream.
  A start walker that is idle, or that made the last read of its list in the
  cycle before, takes the oldest job that waits for it and reads one point a
  cycle from the list's head; a point is in the start buffer in the cycle
  after its read. In
  one cycle the inner start walker reads first, and the outer one's read is
  refused when it is in the same bank (slot mod 4) and made again in the next
  cycle.
* One stream request is made a cycle, for the oldest job that waits for a
  stream, while fewer than four of the lane's streams are open. The request
  is on the east port two cycles later. A beat on the east port is in its
  job's start buffer two cycles later, and the stream stops counting as open
  in the cycle after its last point is in.
* A job whose points are all in issues pairs from the next cycle. One pair
  issues a cycle: that of the oldest ready job that issued no pair in the
  three cycles before (none in the pipeline's first three stages), or, where
  every ready job did, that of the oldest ready job.

So a job of local lists of n points each issues its first pair n + 2 cycles
after it enters (three for one point), and a job with a list across the seam
R + 1 + n cycles after it enters, where R, from its request to its first
point in the start buffer, is four cycles more than the east neighbour's
delay from request to first beat at the port (six cycles for an idle
neighbour). The first east request of a tile is on the port three cycles
after its job enters.

Cycle budget
============

A tile that meets the budget's conditions must finish within

   7,500 - 1,024 + ceil(2,048 / LANES) cycles,

which is 8,524 cycles with the design's one lane, 7,500 at two, 7,159 at three
and 6,988 at four. The first figure of 7,500 cycles was planned for two lanes,
and only the pair test moves with the lane count. The time is TILE_CYCLES, from
the first accepted beat to the last result beat. The conditions are:

* The labels settle within eight sweeps. The sweep count includes the last
  sweep, which changes nothing, so within the conditions labels move in at
  most seven sweeps. A component whose labels need eight sweeps to spread
  takes nine, and its tile lies outside the conditions.
* No stripe has more than 2,048 boundary pairs, counted as in Tile phases.
* No bank conflict occurs. A bank conflict is a cycle in which a point bank's
  arbiter refuses a request of a lane or of the seam server because another
  requester holds the bank. Only those requests count, and a lane's
  requests include those of its start walkers and its slots' walkers. A
  refused read of an ID fill walker is not a bank conflict in this sense;
  the bank accesses of ID fill and egress are counted in their phases below.
  A bank conflict cannot be seen at the ports, so a testbench holds every
  tile that meets the other two conditions to the bound. The testbench holds every tile of the ``budget`` run to the bound, also
  the 14 of its 16 earlier tiles in which a stripe sees 1 to 185 refused
  lane or seam requests in PAIRS (run r43) and so strictly lie outside this
  condition. That is stricter than the condition asks. Tile 16, whose ID
  fill walkers conflict in one bank, lies within it.

The bound applies to a tile of at most 4,096 beats whose point stream offers
a beat in each cycle up to ``s_axis_tlast`` and whose result stream is always
ready. A cycle lost on either stream adds one cycle to the tile, and each four
beats beyond 4,096, or part of four, add five.

The budget is a worst case over every tile within the conditions, not an
estimate for typical tiles. A tile may hold many seam links, many flagged
components and many short cell lists, and each of these is bounded by the
conditions and the grid.

.. list-table:: Figures that bound the budget
   :header-rows: 1
   :widths: 44 14 42

   * - figure
     - bound
     - reason
   * - B, beats in the tile
     - 4,096
     - tile cap
   * - P, counted boundary pairs in a stripe
     - 2,048
     - condition
   * - J, counted pairs of the largest cell-pair job
     - 2,048
     - at most P
   * - cell-pair jobs in a stripe
     - 2,048
     - each job counts at least one pair
   * - H, jobs of a stripe that hit before their last pair
     - 2,048
     - at most the cell-pair jobs
   * - seam jobs of a west stripe
     - 190
     - 64 E', 63 SE' and 63 NE'
   * - S, sweeps
     - 8
     - condition
   * - Q, seam links in the tile
     - 570
     - three for each edge cell of a west stripe but the two corner cells,
       which have two, so 190 a seam
   * - seam label pairs in the tile
     - none
     - a link is sent again after each quiet pass that follows a change of
       one of its labels, so only the pairs sent after the sweeps are
       bounded, at one a link
   * - F, flagged first cells in a stripe
     - 128
     - at most one for each edge cell with a seam link, 64 on each edge
   * - N, points in a stripe
     - 1,024
     - stripe cap
   * - C, points in the largest cell
     - 1,024
     - stripe cap
   * - L, points in the longest list segment
     - 258
     - list entries

Worst case by phase
-------------------

Each row below gives the worst-case length of one phase as the sequencer
counts it, from the cycle in which it enters the phase to the cycle in which
it leaves. The rows therefore include every phase change, and they add up to
TILE_CYCLES. The basis of each row says whether the conditions bound it. The merge and ID fill start while the phase before them still
runs, so their rows count only the cycles that remain after it ends. The
rates are those of the RTL at the freeze of ``d41c941``, taken from traces of
the testbench's tiles and of four probe tiles (run r43), apart from the issued
pairs of short jobs that take turns (run r47) and ID fill on the probe tile
with each band of rows in one bank, which were traced again on the present
freeze (run r49). The fixes of runs r46 and r47 change rates, not the rows'
worst-case terms, so the rows and their sum stand. On each of the 95
tiles traced there whose cycle count the testbench prints, the phase lengths
add up to TILE_CYCLES exactly.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 46

   * - phase
     - worst case (cycles)
     - LANES = 1
     - basis
   * - ingest
     - B + 4
     - 4,100
     - one beat a cycle, then the input register and the offset, cell and
       dispatch stages. Bound.
   * - pair test
     - P + 3 H + W + 30
     - 2,078 + 3 H + W
     - one issued pair a cycle. A job issues pairs until its hit has left
       the pipeline's fourth stage, so a job that hits before its last pair
       issues up to three pairs that it does not count. Ready short jobs
       take turns, and those cycles go to their pairs where there are any.
       The first pair follows the start of the phase by 14 cycles, the
       stripe's done follows its last pair by 9 and the phase change
       follows by 7 more.
       W counts the other cycles in which the lane issues no pair (Pair
       test row). Not a bound, because the conditions bound H only by the
       job count and do not bound W.
   * - sweeps
     - 64 S + 13
     - 525
     - one row a cycle, the last write-back and the phase change. Bound.
   * - seam merge after the sweeps
     - u max(Q - 32, 0) + 9
     - 547 at u = 1
     - u table cycles a union. The last label change comes in the
       second-last sweep, and the first group of rows is quiet 52 cycles
       before the sweeps end. At most 20 older pairs are in flight then (the
       read and filter stages and four credits for each seam, and the
       table's next and current union). After the sweeps no label changes,
       so each link sends at most one more pair. The stripes' done and the
       phase change take 9 cycles. Not a bound, because a walk climbs one
       entry a cycle and the conditions do not bound the depth of the
       table's trees.
   * - ID fill after the merge
     - 2 N + 7 + 20
     - 2,075
     - a read and a write-back in its bank for each point of the stripe, and
       a read of the marked point that ends each of the seven entries'
       walks. Each bank grants one walker a cycle, so while a walk remains
       a bank works in every cycle, whatever the banks of the lists. The
       first answer and the last write-back take 16 cycles, and the
       stripe's done and the phase change 4. Not a bound, because the row
       pass's own cycles in which no walk runs are not counted.
   * - egress
     - ceil(B / 4) + 10
     - 1,034
     - 9 cycles from the phase change to the first beat with a stored
       point's ID (slot reads, ID queues and packing), then one beat a
       cycle. Bound.
   * - total
     -
     - 10,359 + 3 H + W
     - at u = 1

From the last stripe's ID fill done to the first result beat takes 13
cycles, of which 4 are in the ID fill row and 9 in egress's 10.

.. list-table:: Rates of the RTL in the rows (run r43)
   :header-rows: 1
   :widths: 40 32 28

   * - rate
     - measured
     - tile
   * - issued pairs against counted pairs
     - 322 against 160 (run r47)
     - probe, 160 jobs that hit on their first pair
   * - issued pairs against counted pairs
     - 2,116 against 1,961 (run r47)
     - probe, 155 such jobs and a 42 by 43 job
   * - W, cycles without a pair
     - 121, before the job of row 40
     - tile A (V1)
   * - W, cycles without a pair
     - 189, before the job of row 63
     - probe, a 45 by 45 job in row 63
   * - W, cycles without a pair
     - 84, seam jobs after the long job
     - tile B (V2)
   * - u, table cycles a union
     - 1.01 (188 unions in 189)
     - tile A (V1)
   * - u, table cycles a union
     - 1.03 (381 unions in 392)
     - zigzag seams
   * - u, table cycles a union
     - 1.72 (32 unions in 55)
     - tile B (V2)
   * - bank accesses in IDFILL, largest bank
     - 519
     - flagged 1,024-point cell (V3)
   * - ID fill after the merge
     - 677 cycles (run r49; 1,832 on the freeze of ``d41c941``)
     - probe, each band of rows in one bank

The rows of ingest, the sweeps and egress are bounds and take 5,659 cycles,
which leaves 2,865 cycles of the bound for the pair test, the merge and ID
fill. Their rows ask for 4,700 with H = 0, W = 0 and u = 1. The table adds up
to 10,359 cycles at one lane, 1,835 over the bound of 8,524, and three of its
rows are not bounds (What does not fit). The sweeps and the merge together
are longest at eight sweeps at u = 1, because with fewer sweeps the sweeps
end earlier by more than the merge can add.

Work hidden under other phases
------------------------------

Several costs have no row in the table above, because the conditions do not
bound them or they would not fit. Each is hidden by a unit that must achieve
what the table states.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - work
     - worst case if exposed
     - what the unit must achieve
   * - start of a cell-pair job (heads, first inner chunk, first outer
       point)
     - several cycles for each of up to 2,048 jobs
     - The lane tests one pair a cycle whatever the list lengths, including
       the first pair of a one-pair job, so the next job's heads and points
       are read ahead of its first pair.
   * - a job across a seam
     - about 10 cycles of round trip for each of 190 seam jobs (run r21)
     - The neighbour's stream is opened ahead of its job, so the first pair
       of a job across a seam also follows the pair before it in the next
       cycle.
   * - chunk changes and outer-walk restarts
     - two cycles for each chunk, and a stream round trip for each chunk of a
       job whose outer list lies across the seam (review W5)
     - The next chunk's outer walk or stream starts while the current chunk
       is tested (see Pair test row below).
   * - head copies (128 count/base writes), label-row reads (64) and link
       mask writes (64)
     - at least 128 cycles
     - They run beside the lanes on ports that the lanes do not use, and
       take fewer cycles than the pair-test row.
   * - table initialisation
     - ceil((512 - ceil(B / 8)) / 2) cycles, 256 at most
     - It runs in the top during the pair test. A tile of 4,096 beats needs
       none, and 256 cycles are fewer than the pair-test row at any lane
       count.
   * - seam unions
     - a union for each of Q links after the sweeps, and for every pair sent
       under them, more than one table cycle each
     - The table unites one pair a cycle where each root is one read away or
       kept (188 unions in 189 table cycles on tile A, run r41). The merge
       takes each link once a whole pass has left its labels as they were,
       so that the unions run under the sweeps, and sends a link only once
       for any number of changes that come before it is taken.
   * - root queries
     - F a stripe and 384 a tile, each at least one table read and a round
       trip
     - The queries run in step with the walkers. Once the first answer has
       arrived no walker waits for the table. 384 queries over the two table
       macros need at least 192 cycles of reads, fewer than ID fill's row.
   * - walks of cells that need no root answer
     - part of ID fill's row
     - They start with the merge, but the merge now ends within a few cycles
       of the sweeps on most tiles, so nearly every point is walked after it.
       The row counts every point of the stripe, in whatever banks they lie.

The number of table reads in a union or a query grows with the depth of the
table's trees, which the conditions do not bound. The merge and query
figures are therefore requirements on the table, whatever the depth, and
are not derived from a count of reads.

Pair test row
-------------

The pair-test row counts one issued pair in every cycle of the phase apart from
its 30 fixed cycles and the W cycles without a pair. This section derives
where the design keeps that rate and lists where it does not.

A long job used to hold the scheduler's window. Its row's mask word waits for
its result, and the scheduler runs at most six rows ahead of the mask row, so
a job of J pairs stopped the dispatch of later rows for about J cycles and
left only its own pairs for the lane. The zigzag tiles lost 57 and 87 cycles
that way (run r32), because the short seam jobs of the rows below could not
be started under the long job. With a parked row the window moves on while one long job
runs. It stops again only while a second row also has jobs out, and then both
rows' long jobs hold pairs for the lane.

A job has more than one inner chunk only when its inner count is 3, and then
its outer list has at least three points, because the inner list is the one
with the lower count. Each chunk therefore carries 4 n >= 12 pairs for an
outer list of n points. With the lane to itself, the chunk's pairs issue in
cycles 0 to 4 n - 1 of the chunk, and the first point of the next chunk is
needed in cycle 4 n.

* Outer list in the stripe. The walker reads outer points while the outer
  queue (four points) has room, so it reads the last one by cycle max(n,
  4 (n - 4) + 1). The four reads of the next inner chunk and the restart on the
  outer head follow, and the first outer point of the next chunk arrives 8
  cycles after the last outer read, by cycle 4 n - 7 for n >= 4 and by cycle
  n + 8 <= 4 n for n = 3. A chunk change therefore costs no cycle when every
  read is granted at once, which the no-bank-conflict condition ensures.
* Outer list across the seam. The slot asks for the next stream in the cycle
  in which its open stream delivers its last point, and a stream delivers its
  first point R cycles after it is asked for and one point a cycle after that,
  while the queue has room. A chunk's stream then takes R + n - 1 cycles, so
  the chunk change costs no cycle when R + n - 1 <= 4 n, that is R <= 10 at
  n = 3 and R <= 13 at n = 4. The stream of the 682-by-3 job of the review
  tiles (``review2`` tile 8) has R = 10, so it meets the rate with no cycle to
  spare. R is not bounded by this specification, and a neighbour's seam server
  that is busy with other streams lengthens it.

Short jobs are tested from their start buffers, and a short job across the
seam waits R + 1 + n cycles there before its first pair (Pair test). A start
buffer that holds a job of p pairs with a wait of a cycles is in use for
a + p cycles, so E start buffers keep the lane at one pair a cycle on their
own while the jobs in them give

   sum of p / (a + p) >= 1.

A local one-pair job gives 1/4. A seam job of the seam-job tile (one local
point against a two-point list, p = 2) gives 2 / (R + 5), 2/15 at R = 10.
A row ends with up to three seam jobs, E', SE' and NE' of column 15, which
enter one after the other and hold three start buffers together:

================================  ===============================  ======
start buffers                     jobs in them                     sum
================================  ===============================  ======
4 (review W6)                     three seam jobs, one local job   0.65
8                                 three seam jobs, five local      1.65
8                                 eight seam jobs                  1.07
================================  ===============================  ======

With eight start buffers the term for seam jobs is therefore zero at R <= 11
whatever the mix of short jobs with two-point remote lists, and at any R while
a row end's seam jobs have local jobs beside them, provided that every seam
job in a start buffer has its stream open. A lane keeps four streams open, so
at most four start buffers wait on streams at once, and the sums hold only
where the other start buffers hold local jobs (design review V2). The 15 jobs
a lane can hold fit its sixteen tags. A one-point remote list gives a one-pair
job only 1 / (R + 3), but the lane keeps the last two such lists for the
other jobs of the same neighbour cell (Pair test), so most of those jobs open
no stream. A run of one-pair jobs that each open a stream is not bounded
here.

The effects below are not bounded, and they make H and W (run r43):

* The lane issues a job's pairs until its hit reaches the pipeline's fourth
  stage. Ready short jobs take turns in the three cycles behind a pair (Pair
  test), so a job that hits on its first pair wastes no cycle while another
  short job is ready. A short job with no other ready beside it and a job
  in a slot still issue up to three pairs after a hit. The start walkers
  read one point a cycle each, so short jobs of two-point lists become
  ready one every two cycles, and on a probe tile stripe 0 issued 322 pairs
  for 160 counted pairs in 349 cycles of PAIRS. A full probe tile with 155
  such jobs beside a 42 by 43 job (1,961 counted pairs) took 2,146 cycles
  in PAIRS and 8,339 in all, 185 under the bound (run r47). Before the
  turns it took 2,445 and 8,638 (run r43).
* The scheduler leaves a row only once both of its head words are written.
  It reached the job of row 40 of tile A 136 cycles into the phase, and the
  job of row 63 of a probe tile 205 cycles into it, about three cycles a row
  over rows of isolated cells. Nothing hides that wait when those jobs hold
  most of the pairs. The probe tile took 8,437 cycles.
* On tile B the window stopped at row 46 behind the parked row 39, and the
  seam jobs of rows 47 to 63 ran after the long job on the lane's four
  streams, 84 cycles without a pair (runs r39 and r43).
* The start walkers come after the slots and the seam server at the bank
  arbiter, and the inner start walker comes before the outer one. A refused
  read lengthens a short job's wait beyond the figures above. In the
  seam-job tile the start walkers of stripe 3 are refused 294 times (275 of
  them the outer one), and the stripe idles 187 cycles with jobs in its
  start buffers (run r47). Before the turns the figures were 185, 163 and
  83, and the tile took 8,393 cycles against 8,493 now. Such a refusal is a
  bank conflict in the sense of the budget's conditions. In 14 of the 16 tiles of the ``budget`` run a stripe has 1 to
  185 refused lane or seam requests in PAIRS (run r43), so for those tiles
  the condition that holds is the reference model's bank figures at 0.

The row is therefore not a bound at one lane. The table gives it as
P + 3 H + W + 30, with the measured H and W in its table of rates.

What does not fit
-----------------

The table adds up to 10,359 cycles at one lane with H = 0, W = 0 and one union
a table cycle, 1,835 over the bound of 8,524. The pair-test, merge and ID fill
rows are not bounds, so the sum is not a bound either. The table of the
freeze of ``8bc3d69`` added up to 8,844 cycles, because it assumed that the
walkers keep every bank busy, that no pair is issued after a hit and that the
table unites one pair a cycle. Three terms keep the table over the bound at
one lane, and a fourth arises at two lanes or more.

ID fill comes first. The ten walkers share the four banks, and the row pass
hands out cells in row order, so the banks work together only where the
lists of nearby rows lie in different banks. A point's bank follows from its
arrival order, and the condition on bank conflicts covers the lanes and the
seam server, not ID fill. A probe tile within the conditions puts every point
of each band of 16 rows of stripe 1 in one bank (run r43). Its walks took
1,832 cycles after the merge, and the tile took 9,661 cycles, 1,137 over the
bound. With the cell queues by bank and the rows left behind by bank (run
r46) they take 677 cycles and the tile 8,506. That still depends on the row
pass reaching each bank's rows early, which the conditions do not ensure.
The row of 2 K + 16 = 528 cycles (K the bank size) that the table used
before holds only where the banks are busy together, as in 80% to 85% of the
cycles on the testbench's zigzag tile (run r35). Beside the other rows at
their figures, ID fill has 240 cycles after the merge, fewer than the 519
accesses of one full bank. It fits only with walks that run beside the merge
and keep the four banks busy together for any arrival order, or with a joint
bound that keeps a late merge and a full stripe of walks out of one tile.
Neither is derived here. The row also leaves out the row pass's own cycles.
On the largest-cell tile the row pass hands out the 900-point cell 226
cycles after ID fill starts, and that stripe ends ID fill 578 cycles after
the merge (run r31).

The pair test comes second. The condition counts a job's pairs only up to its
hit, but the lane spends a cycle on every pair it issues, and H jobs that hit
early add up to 3 H cycles that P does not show where no other short job is
ready to take them. The probe tile with 155 such jobs took 8,339 cycles with
the turns of run r47 and 8,638 without. The scheduler's wait before a job in
the last rows and the seam jobs left behind a parked row make W, which was 189 cycles on a probe
tile and 84 on tile B. A fit needs a pair count that includes the pairs issued
after a hit, or a lane that issues no pair of a job it has not yet cleared,
and a scheduler that reaches a late row without that wait. None of these is
in the freeze.

The seam merge comes third. In a tile of eight sweeps whose edge labels come
from cells seven links away, each of the 570 links can change in the
second-last sweep, and no link is final before the last sweep has passed its
rows. The merge then ends up to 547 cycles after the sweeps at one union a
table cycle, and up to 934 at the 1.72 cycles a union of tile B. The union
unit reaches one union a cycle where each root is one read away or kept, as
on tile A and the zigzag tile, but a deeper tree takes a read for each entry
that a walk climbs, and the conditions do not bound the depth.

At two lanes or more, a cell-pair job runs on one lane, and one job can hold
all 2,048 pairs of a stripe (two touching cells of 45 points hold 2,025). Its
pair test then takes J + 30 = 2,078 cycles at any lane count, against the
ceil(2,048 / LANES) + 40 that the bound allows, unless a job's chunks are
spread over the lanes. This does not arise with the one lane built.

.. list-table:: Changes tried against the table
   :header-rows: 1
   :widths: 30 8 44 18

   * - change
     - run
     - effect
     - in the freeze
   * - IDs as tokens of the first cell's root query, resolved in egress from
       an answer table of 128 entries a stripe
     - r36
     - 8,513 cycles in the earlier table, 11 under the bound. It adds about
       7,700 cells to the synthesized stripe (56,180 to 63,890) and needs a
       die about a sixth larger. At the rates of this table it removes none
       of the three terms, because its walks still read and write every
       point in the bank of its arrival, and it changes neither the pair
       test nor the union rate.
     - no
   * - union write buffer, kept roots and kept words
     - r41
     - tile A's MERGE from 603 to 143 cycles, u from 3.46 to 1.01
     - yes
   * - ID fill lookups by label
     - r42
     - tile A's IDFILL from 706 to 499 cycles
     - yes
   * - cell queues by bank and rows left behind by bank in ID fill
     - r46
     - probe tile 16 from 9,661 to 8,506 cycles, five other tiles of the
       ``budget`` run 4 to 32 cycles slower, and the probe tile with 155
       early-hit jobs from 8,638 to 8,674. It adds about 5,400 cells to the
       synthesized stripe.
     - yes
   * - walkers granted in a rotating order
     - r42
     - 10 cycles faster on tile A, up to 25 slower on five other tiles
     - no
   * - eight streams a lane
     - r37
     - no change on the testbench's tiles
     - no
   * - ready short jobs take turns behind a pair in the pipeline
     - r47
     - the early-hit probe tile from 8,638 to 8,339 cycles, the seam-job
       tile from 8,393 to 8,493
     - yes

The worst cases need not occur together in one tile. For example, 570 seam
links that all change in the second-last sweep need a separate component of
at least eight cells at each edge cell. No joint bound is derived here, so
the bound is not shown for every tile within the conditions.

Every testbench tile that meets the conditions is held to the bound of the
lane count built, and a tile that misses it is listed. The probe tiles of run
r43 are in the testbench's ``budget`` run. Two of them are within the
conditions and missed the bound on the freeze of ``d41c941`` (9,661 and 8,638
cycles). On the present freeze, with ID fill's cell queues by bank (run r46)
and the start buffers that give way (run r47), they take 8,506 and 8,375
cycles, and every tile of the ``budget`` run meets the bound (run r49). The
testbench prints each such tile's margin under the bound. Tiles 16 and 11 of
that run keep 18 and 41 cycles, and r46 saw the first move by up to 59 cycles
with other settings of the row pass, so neither margin is a bound. The
reference model's cycle figure for a tile is an estimate and is not the
bound.

Structure
=========

.. list-table:: Stripe units
   :header-rows: 1
   :widths: 24 76

   * - unit
     - function
   * - ``stripe_ctrl``
     - phase tracking, done, unit starts, clock-gate enables, end-of-tile clear
   * - ``stripe_ingest``
     - slot allocation, head read-modify-write on the label rows with
       forwarding, point write with its ``next`` field, occupancy set, list
       entry trackers and table
   * - ``stripe_occupancy``
     - 1,024 occupancy flops, row read ports, column-0 edge state
   * - ``stripe_pairs``
     - cell pair enumeration in row order, lane dispatch, link masks, head copy
       to count/base, seam link flops
   * - ``stripe_lane`` (LANES)
     - eight start buffers with an inner and an outer start walker, one
       waiting job, two job slots with their own chunk buffers, outer queue
       and walker, one squared distance pipeline, first-hit abort
   * - ``stripe_walker``
     - one-cycle list step on the point banks, for the lanes and the seam
       server
   * - ``stripe_bank_xbar``
     - four bank arbiters that grant in one cycle, crossbar to the requesters,
       four requesters a lane (the two slot walkers, then the two start
       walkers)
   * - ``stripe_seam``
     - serves the west neighbour's list streams, issues this stripe's east
       requests
   * - ``stripe_sweep``
     - 16-cell row datapath, gated nine-way minimum, flag OR, change detect
   * - ``stripe_merge``
     - copies of both edge columns' labels, a mark for each seam link, seam
       label pairs, repeat filter, pair queue credits
   * - ``stripe_idfill``
     - query scan, row pass with root area, entry label reader, ID write-back
       with ten list walkers
   * - ``stripe_egress``
     - reads four slots a cycle into the ID credit stream

.. list-table:: Top units
   :header-rows: 1
   :widths: 24 76

   * - unit
     - function
   * - ``clu_ingress``
     - AXI4-Stream slave, tile framing, configuration shadow, binning, caps,
       dispatch, arrival tags, unbinned and dropped counts
   * - ``clu_eqtab``
     - equivalence table in two 256x128 macros, table initialisation, union by
       lower index with a write buffer and kept roots and root words, a query
       walker per stripe, tag reads
   * - ``clu_egress``
     - reads tags in arrival order, per-stripe ID queues of 32 entries, packs
       beats, AXI4-Stream master
   * - ``clu_regs``
     - AXI4-Lite slave and registers on ``lite_clk``, ``irq``
   * - ``clu_clocks``
     - divide-by-2 for ``lite_clk``, test bypass, root clock gates, core
       reset synchronizer, lite reset release
   * - ``clu_seq``
     - phases, active stripes, gate enables, status, tile cycle count

The number of lanes a stripe, LANES, is the sizing parameter, and the
pair-test row of the budget scales with it. Only LANES = 1 is built and
tested, and ``clu_stripe`` stops elaboration at any other value. At three or
four lanes the lanes can hold 12 or 16 list requests against the serving queue
of eight, which has no credit, so a ninth request would be lost (design review
C4). Another count needs a credit or a deeper queue and its own bench runs
first.

Synthesis of release 1.2 gives 63,449 cells a stripe, 14,705 of them
registers, and 24,324 at the top, 6,977 of them registers (run r57). Sign-off
plans 48,000 cells a stripe and 28,000 at the top, twice the requirements'
estimates of 24,000 and 14,000. The stripe is 32% over its planning figure,
mostly in the budget's changes (eight start buffers, the merge's edge labels,
the list entries), ID fill's cell queues by bank and rows left behind (about
5,400 cells), the start buffers' turns (about 540) and the per-bank selects
of the bank pins (about 1,100). The top is 13% under its figure after the
union unit's write buffer and kept words added some 8,800 cells. All levels
hold about 277,000 cells against the requirements' 110,000.

Memories
========

Every memory sits behind a wrapper (``sram_256x64``, ``sram_256x128``,
``rf_64x64``) that holds its enables low while ``scan_en`` is high. Read data is
valid in the cycle after the access. The point banks and the label read port
have a one-cycle arbiter in which the seam server is a requester, and the
count/base port has one for the pair scheduler, the sweep and ID fill.

.. list-table:: Stripe memories by phase
   :header-rows: 1
   :widths: 22 26 26 26

   * - memory
     - INGEST and PAIRS
     - SWEEP and MERGE
     - IDFILL and EGRESS
   * - point banks, four fakeram_256x64
     - slot s at bank s mod 4, address s / 4: {end mark, entry mark, next,
       z, y, x}
     - unchanged in SWEEP, {entry mark, ID, z, y, x} from MERGE on once the
       walker has passed
     - {entry mark, ID, z, y, x}, and egress reads four slots a cycle and
       drops the mark
   * - label rows, three fakeregfile_64x64 (one 192-bit row per grid row)
     - {count, head} of each cell, 12 bits
     - {flag, label} of each cell, 12 bits
     - labels and flags read by ID fill
   * - count/base, one fakeram_256x128
     - words 0 to 127 take the heads and counts in PAIRS, words 128 to 191 the
       link masks
     - link masks read by the sweeps, heads read by ID fill from MERGE on
     - words 128 to 255 hold the root of each flagged label, heads read by ID
       fill
   * - equivalence table, two fakeram_256x128 in the top
     - arrival tag of point i written by ingest, every other word set to self
       parent in PAIRS
     - parents, united in SWEEP and MERGE
     - root queries in IDFILL, tags read by egress

Table entry i holds the parent of label i and the arrival tag of point i.
Stripes 0 and 2 keep their labels in one macro and stripes 1 and 3 in the
other, so every seam union reads both macros in one cycle. Because the
sequencer writes every table word in every tile, no entry survives from an
earlier tile, after reset, or after scan.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 16 16

   * - clock
     - source
     - func
     - capture
     - shift
   * - ``clk``
     - input port
     - 1.25 ns
     - 10 ns
     - 10 ns
   * - ``lite_clk``
     - divide-by-2 register on ``clk``, bypassed to ``clk`` when
       ``test_mode`` is 1
     - 2.5 ns
     - bypassed
     - bypassed
   * - ``lite_clk_fwd``
     - ``lite_clk`` on the output port ``lite_clk``
     - 2.5 ns
     - not defined
     - not defined

Setup uncertainty is 38 ps and hold uncertainty 8 ps on every clock in every
mode. The AXI4-Lite ports are timed against ``lite_clk_fwd`` at its pin. Core
and lite logic are related by the divider, so no synchronizer sits between them
and every path between them is timed. The divider flop ``div_q`` toggles every
core cycle, and a lite rising edge happens at the core edge where ``div_q`` goes
from 0 to 1. The core reads the lite registers as levels, with no strobe, and
its one event, DONE, is a toggle that the core holds until a lite edge has
sampled it.

Resets
======

Both resets are synchronous and active low, because ASAP7 scan flops have no
asynchronous reset. Every root and group clock gate is forced open while either
reset is low, so every flop sees its reset. The point port's ready and the
result port's valid registers run on the free-running ``clk``, so they clear
at the edge that first samples ``rst_n`` low whatever the gates held.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - reset
     - minimum length
     - what it resets
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the core domain of the top and all four stripes, the divider (so
       ``lite_clk`` stops), and through the lite reset also the register
       interface and registers, except the responses that are owed
   * - ``s_axil_aresetn``
     - 4 ``lite_clk`` cycles
     - the register interface and the registers (CTRL, STATUS.DONE and the
       configuration) only

The core reset passes two synchronizing flops in the top and one port register
and one internal stage in each stripe, and the forced gate enable is itself a
register. The deepest stripe flop therefore holds its reset five cycles after
``rst_n`` is first sampled low. AWREADY, WREADY, ARREADY and ``irq`` are forced
low from the first edge that samples ``rst_n`` low, and the lite domain is held
in reset while ``rst_n`` is low and for two lite cycles after. The 16-cycle
minimum covers the five-cycle pipeline three times over. No lite edge can
sample those outputs in the cycle before that edge, because the same edge stops
the divider. ``s_axis_tready`` and ``m_axis_tvalid`` fall at the edge that
first samples ``rst_n`` low, two edges ahead of the core reset. A beat that
moves at that edge belongs to the abandoned tile and is discarded. Gating the
two outputs with the ``rst_n`` pin itself would leave a pin-to-pin path of
112 ps between the two 550 ps port budgets, which the routed top missed by
47 ps. The lite reset needs one lite cycle to reach the register flops and
one to apply, so 4 lite cycles leave a margin of two.

A core reset alone (``rst_n`` low, ``s_axil_aresetn`` high) ends any tile in
flight. ``s_axis_tready`` and ``m_axis_tvalid`` are low from its first
edge on, no result of the abandoned tile is offered after that edge, and the counters (DROPPED, UNBINNED,
TILE_CYCLES, TILE_COUNT, SWEEPS) clear. Because the lite domain is held in reset
too, the registers also return to their reset values, and no request is
accepted until it ends. A response that is owed is kept, because BVALID,
RVALID and the read data are reset by ``s_axil_aresetn`` alone. A write or read
accepted before the core reset gets its response after it, a read with the
value at the edge that accepted it, and at the lite edges that the master
samples BVALID and RVALID fall only by their handshakes. ``s_axis_tready``
rises no later than 12 ``clk`` cycles after ``rst_n`` is sampled high, once the
reset has passed the two pipeline flops and the stripes' port registers.
AWREADY, WREADY and ARREADY rise no later than 6 lite cycles after ``rst_n`` is
sampled high.

A register reset alone (``s_axil_aresetn`` low, ``rst_n`` high) returns CTRL,
STATUS.DONE and the configuration registers to their reset values and drives
the AXI4-Lite handshake outputs low. A tile in flight finishes on its shadow
configuration and its results are sent. A tile that ends while the lite domain
is in reset sets DONE when the lite reset is released, however many tiles end
in it, and TILE_COUNT counts each. The lite handshake outputs rise no later
than 3 lite cycles after ``s_axil_aresetn`` is sampled high.

The minimum length of ``s_axil_aresetn`` is counted in lite cycles, and
``lite_clk`` runs only while ``rst_n`` is high. At power-up and after a test
``s_axil_aresetn`` must therefore stay low for 4 lite cycles after ``rst_n``
rises, because only it clears BVALID and RVALID.

No port accepts a transfer while the logic behind it is in reset. At the end of
every tile each stripe clears its occupancy, edge state and port valids before
its gate closes.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - mode
     - ``test_mode``
     - ``scan_en``
     - behaviour
   * - func
     - 0
     - 0
     - normal operation, ``clk`` at 800 MHz, ``lite_clk`` from the divider
   * - shift
     - 1
     - 1
     - scan chains shift at 100 MHz on ``clk``, the divider is bypassed, clock
       gates are held open through their test enable, SRAM enables are low
   * - capture
     - 1
     - 0
     - scan flops take their functional inputs for one or more ``clk`` cycles
       at 10 ns, the lite registers still run on ``clk`` through the bypass
       mux

Shift and capture are timed with the same constraints at 10 ns. ``scan_en``
is not held there but timed as an input with the test budget, so it can
change between any two test clock edges, and every path from it (scan flops,
the clock gates' test enables and the SRAM enable gating) is timed. In both
modes the lite registers and the core share one clock without the divider,
so the paths between them have a different clock path from func and are
timed again. SRAM enables follow the
functional logic in capture, and a macro can be written from a scanned-in
state. This is harmless, because the sequencer rewrites every table word in
each tile and ingest rewrites every point and head it later reads.

Every register is a scan flop. The stripe has eight chains and the top sixteen
top-level chains that include the stripes' chains, stitched by location. Top
chain 4s+m runs from ``scan_in[4s+m]`` through chains 2m and 2m+1 of stripe s
and then through one column of the top's own flops to ``scan_out[4s+m]``. No
lockup latch is needed, because in shift mode every scan flop is clocked by the
rising edge of ``clk``: ``test_mode`` moves the lite registers from the divided
clock onto ``clk``, and ``scan_en`` holds every clock gate open.

Floorplan and clocking
======================

Stripe outline
--------------

The stripe's die follows its content. Die area over standard-cell and macro
area (as sign-off counts them, without fill, decap or taps) must lie between
1.89 and 1.96, which is 55% to 53% utilization (standard cells, taps and
macros over the core) with 1.08 um core margins, and the aspect ratio between
1.4 and 1.6. The die is derived from each freeze's synthesized content at the
middle of the band, 1.925, with the ratio of routed to synthesized cell area
of the freeze before it:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - area (um2)
     - basis
   * - standard cells, synthesized
     - 9,532
     - synthesis of the freeze at ``7959b3e`` (14,348 um2 with macros)
   * - standard cells, routed
     - 11,890
     - 1.247 times synthesis, as the freeze of ``d41c941`` routed (8,745 to
       10,909 um2, run r45)
   * - macros
     - 4,916
     - four 256x64 (16.72 x 42 um), one 256x128 (16.72 x 84 um), three 64x64
       (8.36 x 28 um)
   * - die at 1.925 times cells and macros
     - 32,350
     -

The die is set to 32,350 um2 at 1.5:1. Snapped to whole sites (0.054 um) and
rows (0.27 um) it is 220.266 x 146.880 um (32,353 um2, 1.500:1). The working
layout of this freeze routed 11,871 um2 of cells on it, which reads 1.927 and
53.6%. A change of about 1.5% in cell area either way keeps both figures in
their bands. The freeze of ``d41c941`` stood on 213.732 x 142.560 um (30,470
um2), sized from the first routed layout of the freeze at ``8bc3d69`` (10,899
um2 of cells). The freeze of ``4991a49`` had routed 8,130 um2 of cells on a
die of 25,303 um2 (run r28). The budget redesign grew the synthesized stripe
from 42,791 to 56,180 cells, and on that die the routed cells came to 10,874
um2 (65%), so the die was sized again. The earlier fixed die of 21,382 um2 stood at 58.0% once the tile-time changes had
grown the routed cells from 6,168 to 7,009 um2 (run r22).

The macros stand in 84 um stacks along the north edge, which leaves a logic
band of about 33 um along the south edge for the spine ports, ingest and
egress. From west to east they are: the three label macros (pins east), sweep
and occupancy logic, banks 0 and 1 (pins east), lanes and crossbar, banks 2
and 3 (pins west), pair scheduler and ID fill, and the count/base macro. The
four stacks are 58.5 um wide together, a band of 16 um at each side edge is
kept free of macros, and the three logic columns between the stacks share the
rest of the width. Seam logic sits at each side edge, with the ``east_`` and
``west_`` ports on those edges and the ``spn_`` ports on the south edge.

The stripe routes M2 to M6. M6 runs horizontally, and the stripe leaves the
lowest third of every 16.2 um period, counted from the core's south edge, to
the top. The first band reaches down to the die's south edge, and the 1.08 um
margin above the core is a band too. On the die above these are nine bands
within the core and the north margin, 50.76 um or 34.6% of the die height
(about 793 of the 2,295 M6 tracks at 0.064 um), where a third is 48.96 um.
The stripe puts no M6 signal or strap in these bands. Its M6 supply straps
lie between them and are its power pins.

.. image:: images/clu_stripe.png
   :width: 700
   :alt: routed clu_stripe

The picture is the routed stripe of run r34, drawn from its DEF by ``make
picture-stripe`` (``scripts/picture_stripe.py``). The macros are outlined and
named, M1 to M5 are drawn faint, M6 in outline only, and the reserved M6 bands
are hatched. The signal pins are widened to show on the west, east and south
edges.

Top die
-------

The four stripes sit in a row along the north edge of the top's core, and the
spine band takes the 33.48 um below them. Partition and table origins lie on
a 0.576 um grid, a common multiple of the M2 to M7 track pitches, so that the
partitions' pins fall on the top's tracks. The channel between two stripes is
the one nearest 10 um that keeps the partition pitch on that grid, 10.134 um
at a pitch of 230.400 um.

The two equivalence-table macros stand upright at the west end, beside
stripe 0, with their pins facing east, because their M4 pins can be left only
along M4 (design review R20). Each is followed by a routing gap of 11.792 um.
Stripe 0 starts on a step of 1.728 um, a whole number of grid units and of
sites, so that the core's east edge ends on a site, and at this gap both gaps
come out equal. Every channel between two partitions or between a partition
and a table is therefore within 12 um. No rows are kept above the tables.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - width (um)
     - height (um)
   * - core margins
     - 2 x 1.728
     - 2 x 1.08
   * - tables and their gaps
     - 2 x (16.72 + 11.792) = 57.024
     -
   * - stripes
     - 3 x 230.400 + 220.266 = 911.466
     - 146.88
   * - spine band
     -
     - 33.48
   * - die
     - 971.946
     - 182.52

Each stripe's port registers are placed in a strip of rows under its south
pins, and the rest of the spine logic follows its pins and nets. Both streams
enter and leave on the north edge, the point stream over stripe 1 and the
result stream over stripe 2. They cross the stripes on M7 and jog in the
reserved M6 bands. The top routes M2 to M7, and M8 and M9 carry only power.

Clock distribution
------------------

``clk`` enters at the south edge and is balanced to the spine. One root gate
for each stripe, at the spine under the stripe's ``clk`` pin, and one for each
spine group (ingress, table, egress) are driven by enable registers one cycle
ahead of need. Each stripe has its own tree from its south ``clk`` pin, and the
skew at its port registers is held to the partition budget. The divider, the
bypass mux and the forwarded ``lite_clk`` sit in ``clu_clocks`` next to the
AXI4-Lite pins on the south edge. Every stripe port is registered next to its
pin, and the stripe's port budgets take about 60% of the period outside the
stripe.

Power
=====

A root gate per stripe stops a stripe that has no work, and integrated clock
gates inferred in synthesis cover at least 90% of flops. No SRAM is enabled in
an idle cycle. SLVT is used only where the slow corner needs it and is held to
35% of cells. LVT and RVT carry the rest, RVT where leakage matters.

The three loads are measured at one tile period, the workload's tile time: full
load is back-to-back 4,096-point tiles, quarter load is a 1,024-point tile in
one stripe every period, and idle is the clock running with no tile. Idle
standard-cell power must stay at or under 15% of full load and quarter load at
or under 40%. All three come from testbench runs on the routed netlist at the
typical corner (TT, 0.7 V, 25 C).

The stripe grid uses M1 rails, M2, M5 and M6. Each macro also has M5 straps
of its own, tied to its M4 supply rails and to the M6 straps, because the core
straps cross a register file only once or twice. The top adds M7, M8 and M9
straps, and bumps on a 50 um pitch over the whole die feed each rail. Static IR
drop is held to 0.7% in the stripe and 1.7% in the top at full load, which is
3.0% together at 1.25 times full load. SRAM power for IR analysis is 4 mW per
256x64, 3 mW per 64x64 and 6 mW per 256x128 at full enable, scaled by the
workload's enable rate. In the full-load window of the RTL workload run, the
busiest instance of each kind is enabled in 20.5% of cycles (label register
files), 16.4% (banks) and 7.7% (count/base), so each instance adds 0.62, 0.66
and 0.46 mW to its own Liberty power. The top's two equivalence tables are
enabled in at most 6.40% of those cycles, so each adds 0.38 mW. The power and
drop figures that rest on these values are estimates, and so are SRAM timing
slacks, which rest on a typical-only model.

The bumps stand on one array of 50 um pitch in both directions, centred on
the die: 20 columns at x = 10.973 + 50 i um and 4 rows at y = 16.26 + 50 j
um, 80 sites in all. VDD and VSS take the sites in a checkerboard, VDD where
i + j is even, so the nearest bump of the other rail is 50 um away. No site is
left for signals, because the block's ports are edge pins that the SoC wires
on chip. Each bump is taken as a 16 um pad on the top's M9. Under every
column three pairs of 1.76 um M9 straps, VDD and VSS in turn, 1.06 um apart,
fill the pad's width, and a pad feeds only the straps of its own rail. No
point of the die lies farther than 35.4 um (half the diagonal) from a bump
and 70.7 um (the diagonal) from a bump of each rail, and ``make
check-bump-map`` holds the map in the top's sign-off configuration to that
array, to that spacing and to the routed top's die. Below M9, 1.7 um
M8 straps of the two rails take turns every 2.7 um, placed so that each pair
of stripe supply pin rows lies between a VDD strap 1.35 um above its centre
and a VSS strap 1.35 um below. M7 has a 0.544 um strap every 5.4 um, VSS and
VDD in turn, which crosses the stripes' M6 supply pins. At the middle of each
stripe's pins two more straps of each rail stand on a 0.704 um pitch,
because the sign-off's drop analysis draws a stripe's current at that point
of each pin. The stripes' pins join M7 through V6 arrays on a 0.078 um cut
pitch. The flow finds the pin middles and rows from the stripe's pins and
instances in the layout, and keeps the middle straps clear of the M7 stream
pins.

Verification
============

The reference model implements the function above and reports for each tile
the boundary pairs, lane schedule, sweeps and flag sweeps of each stripe, the
seam label pairs, root queries, walker time and the cycle estimate. It also
forms every ID a second way, through the stripe labels, flags and table roots,
and stops if the two disagree. ``python3 model/clu_model.py --self-test`` runs
hand-worked cases. ``python3 model/gen_cases.py --out tests/cases`` writes the
testbench cases, whose format is described with them.

RTL freeze status
=================

The RTL was first frozen at commit ``e1c601c``, again at ``45eedf7`` after
the tile-time changes, and at ``4991a49`` after the first worst-case changes.
The freeze of commit ``8bc3d69`` brought list entries for long cells (runs
r31), the pair scheduler's parked row and early outer walks (r32), seam unions
under the sweeps (r33), ID fill's four-cell hand-out (r35) and eight start
buffers and sixteen tags a lane (r37). The freeze of ``d41c941`` registered
the point stream's inputs and the result stream's ready beside their pins
(design review C2), refused lane counts other than one at elaboration (C4),
gave the equivalence table a write buffer, kept roots and kept words so that
it unites about one pair a cycle (r41), and settled every cell of one label
in one ID fill lookup (r42). Two probe tiles within the conditions missed the
bound on it (9,661 and 8,638 cycles, run r43).

The present freeze is commit ``7959b3e``. For those two failing tiles it
gives ID fill a cell queue for each bank and rows left behind by bank (r46),
and lets a start buffer whose job has a pair in the pipeline's first three
stages give way to one whose job has none (r47). Three changes of structure
came with it for timing, each with the same cycle behaviour: each bank's
lowest marked row is searched as a tree of pairs beside the choice of bank,
the start buffers' in-flight flags are kept in registers set from the next
cycle's stage tags, and the point banks' enable, address and write ID are
taken per bank from the requests, ahead of the grant order. Every tile of the
testbench within the conditions, the probe tiles among them, meets the tile
bound on this RTL (run r49). From a freeze on, an
RTL change needs a reason from a report, a review finding or a failing test,
and the commit that makes it names that reason. The stripe outline follows
each freeze's routed content (Stripe outline).
