Seam port tests for the stripe's mutant survivors
=================================================

In r50 the stripe's mutant draw caught 23 of 30 (26 needed). The seven
survivors were read against their run logs and the RTL, and each was run
again on the ``seams`` and ``budget`` runs with every event at stripe 1's
ports printed, so that a survivor's port sequence and timing could be
compared with the design's. The design, the draw and its seed are those of
the freeze at ``7959b3e``.

Survivors
---------

=======  ==========================================  ============================================
mutant   what it changes                             what the ports show
=======  ==========================================  ============================================
9        seam server's count end on ``left == 0``    a counted piece one beat too long, but only
                                                     when a list is longer than its count, which a
                                                     neighbour built from the stripe's lane never
                                                     asks for (a seam list is inner only with a
                                                     count of 1 or 2, and the walk of an outer
                                                     list asks for all of it)
10       the seam's open-list count, low bit held    a request one cycle late when the lane asks
         at 1 except on a new stream                 in consecutive cycles (seen), and by reading
                                                     of the RTL a beat taken one cycle late; the
                                                     lane's own limit of four streams still holds
12       an ingest tracker with count 1 misses       a long list's entries fall about three points
                                                     later; IDs, beats and every other port
                                                     sequence are unchanged, ID fill ends 0 to 12
                                                     cycles apart
18       one walker counted in the banks it does     ID fill walkers take other bank queues; root
         not read                                    queries and ID fill done move by 1 to 8
                                                     cycles
23       entry 4's stage-1 tag compare with bit 2    a start buffer not passed over for one cycle
         inverted                                    after its pair; tiles move by up to 10 cycles
27       entries 0 and 4 swapped in the inner        the younger of the two read first; requests
         walker's age order                          behind full start buffers move by 2 cycles
32       one bit of the age order (entry 6 before    no port event and no cycle count changed in
         entry 2) held at 0                          ``seams`` or ``budget``
=======  ==========================================  ============================================

For 12, 18, 23, 27 and 32 the order of every port's events (seam pairs,
root queries, ID pushes, list requests, served beats, edge labels) was
identical to the design's in both runs, so only a tile's cycle count can
tell them apart. The specification fixes each of their rules (List entries,
ID fill, Pair test), but it derives no tile's cycles exactly enough to hold
a change of 1 to 10 cycles.

Tests
-----

Two tiles were added at the end of ``seams`` (tb/README.rst, Directed seam
traffic).

* Served lists in counted pieces. Stripe 0 is empty, and the stripe bench
  asks stripe 1's west edge for eight column-0 lists (1 to 14 points) in
  pieces of 1 to 4 points and whole rests, each resumed from the returned
  slot, with credits 0 to 3 cycles after each beat. 19 requests, all served
  in PAIRS. The port monitor's existing rules (end mark at the count or the
  list end, resume slot) judge every beat.
* Short seam jobs in order. Every seam job of stripe 1 is short, so its east
  requests follow the order of the seam jobs (143 requests), and the first
  four go out 0, 1, 3 and 4 cycles after the first, both derived in the
  tile's comment from the Pair test text.

``+bench_fault=east_order`` and ``+bench_fault=west_lengths`` each make one
check fail on a wrong expectation:

::

   [100338000] ERROR east requests in seam job order: request 5 for row 2, expected row 3
   [97596000] ERROR west-edge directed requests: row 1 served 9 points of its 10

On the mutants:

::

   9   [97508000] ERROR stripe 1 port rule: list beat after the end without an end mark: row 1 beat 4
   10  [101789000] ERROR east requests in seam job order: the first four went out 1, 3 and 5 cycles
       after the first, expected 1, 3 and 4

Both tiles pass on the design at both levels (top bench, ``signoff run
signoff/clu_top.toml --only bench``: 15 of 15) and in the stripe's
gate-level simulation (``--only gatesim``: 24 of 24). Neither check fails on
survivors 12, 18, 23, 27 or 32.

Draw
----

``signoff run signoff/clu_stripe.toml --only mutants -j 8`` on the working
tree of ``79cb16e``:

::

   OPEN  mutants      1 of 2 items passed, 583 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

=============  ====  ====
draw           r50   r51
=============  ====  ====
all, caught    23    25
control        16    17
=============  ====  ====

The control draw now also catches one more (17 of 20, 14 needed). The
stripe's bar is still missed by one mutant. The pending row names the
survivors.

In-flight flags
---------------

The lane's start-buffer flags were registered at the freeze and had been
checked against the former stage-tag compares only for five cycles from
reset. ``make prove-lane-flags`` (``scripts/prove_lane_flags.sh``) adds the
compares as an assertion to a copy of the lane and proves it by temporal
induction from reset in Yosys:

::

   lane flags: proven equal to the stage-tag compares (induction with length 1)
   lane flags: negative control fails as it must (third stage left out of the check)

The proof takes 55 s and closes at length 1, because each flag is written
from exactly the next cycle's stage valids, stage tags and buffer tag. With
the third stage's term left out of the assertion the induction fails up to
its limit of four steps. ``make signoff`` runs the target among its own
checks.
