Mutant tests on the freeze of 8bc3d69
=====================================

On the freeze of ``8bc3d69`` every bench run passes, ``budget`` included, so
sign-off's mutant check now runs inside sign-off with the configuration as
committed. The stripe's draw failed its bar there, with 23 of 30 caught (26
needed), and the top passed with 28 of 30. This run answers the stripe's
survivors from the specification and the interface, with tests that drive
and check only the top's ports.

Runs::

   signoff run signoff/clu_top.toml --only mutants -j 4 --out build/signoff/m2_top
   signoff run signoff/clu_stripe.toml --only mutants -j 3 --out build/signoff/m2_stripe

The stripe's "before" figures are those of a run on main at ``4ae9938``
(``--only coverage,mutants -j 3``). The top's "before" is the first command
above on the same commit. "After" is this branch. The RTL is unchanged, so
the draws are the same, mutant for mutant.

Root word written with two answers
----------------------------------

Stripe mutant 19 makes one cell of the root word that goes out with a row's
last answers take the second answer whenever two answers are taken in one
cycle (column 4 in the draw). The specification writes the first root word
due in the cycle that takes the row's last answer, and a cell of a later row
whose first cell is flagged reads its ID from that word (*Ghaghara-CLU
specification*, ID fill). No tile had two flagged first cells in one row,
both answered in one cycle, with cells in the next row that read the word.

The run ``table`` now ends with such a tile. In every third row, stripe 1
has a flagged first cell in column c (0 to 13 in turn) and one in column 15,
linked across the west and east seams, and the first one's component runs
down one row and west to the seam, so its cells in the next row read the
first cell's root. With the mutant in the draw, and with the same change
made by hand to a copy of ``stripe_idfill.v`` in the build folder, the run
fails in row 12, whose first cell lies in column 4::

   ERROR result stream: tile 12 (two answers taken together) point 41: ID 031f, expected 0314

The tile holds 371 points and takes 2,499 cycles. Its sweep count is 15, so
it lies outside the budget conditions and is not held to the bound.

Results
-------

=======================================  ============  ============
figure                                   before        after
=======================================  ============  ============
stripe, drawn mutants caught             23 of 30      24 of 30
stripe, control mutants caught           18 of 20      18 of 20
top, drawn mutants caught                28 of 30      28 of 30
top, control mutants caught              19 of 20      19 of 20
run time, stripe at -j 3                               933 s
run time, top at -j 4                    1,100 s       1,083 s
=======================================  ============  ============

The stripe's check still fails, two under its bar of 26 (85%). Mutant 19 is
now caught by ``table``, and every other verdict is as before. With no mutant
on, all twelve runs pass in the stripe's check. The top's check passes
as before (``--out build/signoff/m2_top_after``), with the same survivors:
stripe 0's seam pointer, the reset of stripe 2's label port register and a
table walker's known flag. These were not looked into.

Survivors
---------

The other survivors of the stripe's draw change no ID, register or stream
rule. Their effect on the tile times was measured with the draw's own
mutated netlist, compiled with this branch's bench and run with
``+signoff_mutant=N`` for the runs ``budget`` and ``seams``:

====  ==========================================  ==========================================
no.   change                                      tile times against the design
====  ==========================================  ==========================================
5     egress takes a point count that is a        unchanged
      multiple of four as one more row
8     the seam server's walker ends a counted     seam-job tile (``bound.hex`` tile 4)
      list one step late                          8,377 against 8,392, others unchanged
9     the seam port's open-list count keeps bit   one ``seams`` tile +1, others unchanged
      0 set when it does not count up
12    a list tracker with a count of 1 is not     682 by 3 tile (``bound.hex`` tile 2)
      seen as a hit                               +32, east-count tiles +62 and -61,
                                                  900-point cell tile +3
23    inner start walker: age bit "entry 0        unchanged
      before entry 4" inverted
26    age bit "entry 6 before entry 2" never      unchanged
      set
====  ==========================================  ==========================================

* 5: the read past the last slot pushes four IDs into the top's queue after
  every real ID of the stripe, and the top pops only the IDs that the arrival
  tags name. The read needs four credits, which come back while at least six
  result beats of the stripe are still to go, so it always lands before the
  queue is cleared in CLEAR. No port sees it.
* 26: the picker returns the highest-numbered unbeaten buffer. Where entry 6
  is the oldest, entry 2 is left unbeaten as well, but 6 is then still
  picked. Where another entry is older, it beats entry 2 as before. The
  mutant therefore picks the same buffer in every case, and no test can
  reach it.
* 8, 9, 23: each moves when a point is read or taken by a cycle or
  reorders two start buffers. The specification bounds only the whole tile,
  and no tile within the conditions comes near enough to the bound for these
  to cross it.
* 12: the entry rule sets where a long list is split, not any ID. A model of
  the trackers (written for this run, not committed) finds orders of five
  cells in turn, 1,000 points a stripe, in which the mutant leaves a
  229-point segment where the design leaves 118. With 1,000 points a stripe,
  though, ID fill is held by the banks (about 2 K cycles), not by the longest
  walk. In stripes of 450 points, where the longest walk would show, the
  model finds no order that moves the longest segment by more than 3
  points. The largest change measured at the ports is 32 cycles, on a tile
  142 cycles inside the bound.

Not done
--------

* The top's three survivors were not looked into. The top meets its bars.
* The run ``table`` grows by one tile of 2,499 cycles, about 0.2 s. Nothing
  was shortened.
* Coverage and gatesim were not run on this branch.
