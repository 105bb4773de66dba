Union rate of the equivalence table
===================================

The V1 tile (``reading.hex`` case 0, tile 12 of the ``budget`` run) took
8,867 cycles on the freeze against the bound of 8,524, and its union unit set
the length of MERGE (r39). The table now holds union writes in a buffer that
the walks read through, and keeps the roots of recent labels and the words of
recent roots. The tile's 188 unions take 189 table cycles instead of 650 and
MERGE ends 143 cycles after the sweeps instead of 603. The tile still takes
8,550 cycles, 26 over the bound, because ID fill now sets its length, and it
stays in the run as a failing test.

The figures come from the bench compiled in Verilator (``--binary --timing``,
the bench's files and the kit's cell models) beside
``tb/checks/phase_lengths.sv`` and ``tb/checks/tile_trace.sv``, run as
``clu_tb +test=budget +period_ns=1.25 +trace_unions`` from the project root.
The whole bench was run as ``signoff run signoff/clu_top.toml --only bench
-j 4`` after each attempt.

Cause
-----

On the freeze an SE' union (two fresh roots) took two cycles, because the
write of the union before it held the port of the macro that its read needed,
and an NE' union took five, because its east label lay two entries below its
root and the known west root's word had to be read again before the write.

::

   TRACE tile 12 table: union starts 1 cycle apart 1, 2 apart 92, 3 apart 4, more 90; busy 650 cycles; walker reads refused 187, 187 of them beside a union write

Attempts
--------

1. (714ceec) A union write goes to a buffer of two words for each macro, which
   writes the macro in a cycle when no walk reads it, or ahead of the walks
   when both words are held. A walk's read of a held word returns the
   buffer's copy. The table keeps the roots of the last 16 labels it united,
   each moved on by every write that makes its root a child, and the words of
   the last four roots that a union left, each written with the table's word.
   An NE' union then starts with both roots known and the higher root's word
   kept, and needs no read. In the third SE' union of each row the buffer of
   one macro was full and its drain took a walk's read, so 31 unions took two
   cycles.
2. (measured, not committed) A full buffer drained ahead of the walks only in
   a cycle in which a new word arrived for it. Every union took one cycle, but
   the drain then waited on the union write, the last signal of the cycle, on
   the way to the macro's address.
3. (6334d1e) The buffer holds three words a macro and drains ahead of the walks
   only when all three are held, which a register decides. Whether a read
   takes a held word is decided in the cycle of the read and kept in a
   register, the walks compare each lane of the macro's output with the node
   apart from the held word, kept words are looked up as a union starts
   rather than when its pair is taken, and the walks' grants select the
   macro address last. The union figures are those of attempt 2.

==========  ===========  =====  =======  =====  ======  =====
attempt     table busy   reads  cycles   MERGE  IDFILL  tile
            cycles       refd   a union
==========  ===========  =====  =======  =====  ======  =====
freeze      650          187    3.46     603    563     8,867
1           219          31     1.16     173    676     8,550
2           189          1      1.01     143    706     8,550
3           189          1      1.01     143    706     8,550
==========  ===========  =====  =======  =====  ======  =====

::

   TRACE tile 12 table: 188 pairs in, 188 unions (188 writes), 48 started in SWEEP; sweep 525 cycles, merge 143 cycles after it
   TRACE tile 12 table: union starts 1 cycle apart 186, 2 apart 1, 3 apart 0, more 0; busy 189 cycles; walker reads refused 1, 1 of them beside a union write
   TRACE tile 12 table: in merge, a pair waiting on a busy union 0 cycles, table idle with no pair 2, a seam queue full 0; 191 walker reads granted; unions of 1 to 7 and more cycles 0 187 1 0 0 0 0 0

ID fill sets the tile
---------------------

MERGE and IDFILL add up to 849 cycles in every attempt, against 1,166 on the
freeze. ID fill starts with MERGE, and stripes 1 and 2 finish it 844 cycles
later whatever the length of MERGE, so each cycle taken off MERGE went to
IDFILL. ID fill after the merge took 706 cycles, against 528 in the
specification's row. A probe bound to stripe 1's ID fill (kept in the build
folder, not committed) gave the row pass's cycles by mode and state. In
IDFILL the catch-up over all 64 rows took 551 cycles (a row read, a decision,
a query answer, four lookups and 1.6 hand-outs a row, about 8.6 cycles), and
the ten list walkers were idle in 58% of their cycles. The table answered
stripe 1's 64 root queries with its query walker busy for 100 cycles, and the
row pass never waited in its query state for an answer. The union unit is
therefore no longer the cause.

Other tiles
-----------

The union unit changed the cycle counts of these tiles of the ``budget``,
``seams`` and ``cases`` runs, and of no other tile of these runs or of the
``workload`` and ``table`` runs.

===========================================  ======  ======
tile (run)                                   freeze  r41
===========================================  ======  ======
V1, 188 late seam pairs (``budget`` 12)      8,867   8,550
``budget`` 2, ``cases`` 14 and 15             1,640   1,631
lattice (``seams`` 0)                        2,193   2,189
zigzag (``seams`` 1)                         1,640   1,631
east counts, row bits stuck at 0 (``seams``  6,763   6,820
7)
``cases`` 10                                 1,724   1,723
``cases`` 11                                 5,141   4,835
``cases`` 13                                 2,010   2,013
``cases`` 29                                 1,286   1,281
``cases`` 30                                 1,194   1,130
===========================================  ======  ======

The ``seams`` tile 7 lost 57 cycles. Its MERGE ended 2 cycles earlier (23
against 25), but IDFILL took 587 cycles against 528, because stripe 3's list
walkers finished later. The cause inside ID fill was not found.

Bench
-----

After each attempt the bench passed 14 of its 15 items, and the ``budget`` run
failed on the V1 tile alone (8,550 against 8,524). The twelve runs took 44 to
53 s in all.

Timing
------

Synthesis of the top (``make synth-top``) gives 24,433 cells and 6,856
registers, against 15,547 and 5,183 on the freeze. The table's registers rose
from 1,444 to 3,117 at placement, and the placed top has 29,473 cells
against 19,643. At placement the worst path through the table, from table 0's
output to its address, had -60.3 ps against +97 ps on the freeze, and the
first attempt's -114.6 ps. The tree hook of the clock tree stage then found
no net of the table's register tree within 120 um of table 0 (FLW-1011),
because the table's registers lie further east, and stopped. With a reach of
200 um (8cbe059) the top reached global route with a worst setup slack of
+7.9 ps and no negative slack, on a path from walker b's node to table 1's
address.

::

   worst slack max 7.89
   Startpoint: u_eqtab.u_walker_b.node_q[3]$_DFFE_PP_
   Endpoint: u_eqtab.u_table1.u_macro

Timed again from the saved global-route database with propagated clocks and
the global route's parasitics, the five worst endpoints of the core clock are
all table address pins, at +2.8 to +4.4 ps, so the union path closes with
almost no margin.

Global route left 256 gcell edges over their adjusted capacity by 257 tracks,
all with free tracks, against 24 edges on the freeze, so the channel beside
the tables is more crowded.

Hazards the bench does not reach
--------------------------------

A probe of the table's events (kept in the build folder, not committed) was
run on eight of the bench's runs (``budget`` aside, which stops at its miss).
The union write that makes the next pair's known root a child in the cycle
that pair starts, a write that changes the kept word of that root, and a pair
taken in the cycle of a write that moves its kept root happened in none of
them. A write to a word already held in the buffer happened once (``cases``).
These cases are handled as Seam merge describes, but no run tests them, so a
fault there would pass the bench.

::

   cases: EPROBE write=1675 match=1 load=1674 forced=176 hit_a=119 hit_b=123 word_start=1055 known_start=1055 kept_update=6 kept_insert=1675 root_moved=0 word_moved=0 load_fix=0 label_move=2 low_shared=0

Not run
-------

The top was not routed, and neither level was signed off beyond the bench.
The netlists were not simulated. Coverage stopped at the ``budget`` run's
failure, so neither coverage nor the mutants have figures for this RTL. The stripe's bench was not run apart from the top's,
because the stripe was not changed.
