Start buffer schedule at the east edge
======================================

In r53 the stripe's mutant draw caught 25 of 30 (26 needed). Survivors 23
and 27 moved the east requests that wait behind full start buffers, but the
seam-job tile judged only its first four requests. This run adds a check
that holds every east request of that tile to its cycle. The design, the
draw and its seed are those of the freeze at ``7959b3e``.

What was added
--------------

* *Ghaghara-CLU specification*, Pair test, gains the subsection Start buffer
  cycles at the ports: a job enters in the cycle the scheduler hands it
  over, one a cycle; walkers and streams start from the next cycle, oldest
  job first; a start walker reads one point a cycle, the inner one first at
  the banks; a point is in its buffer the cycle after its read; a stream
  request is on the east port two cycles after it is made and a beat is in
  its buffer two cycles after it is on the port; at most four streams are
  open; pairs issue from the cycle after a job's last point is in, by the
  passing-over and oldest-first rules. These are the design's rules, and
  they agree with the section's figures (three cycles to a one-point local
  pair, R + 1 + n across the seam, R = 10 with an idle neighbour).
* ``tb/clu_start_buffers.svh``: a cycle model of those rules in the stripe
  bench. It reads stripe 1's ports only (the points of INGEST, the east edge
  counts, the beats the neighbour returns), and the seam-job tile of the
  ``seams`` run checks every east request's cycle and row against it. The
  derivation is written beside the tile in ``tb/clu_runs.svh``.

The model matched all 143 requests of the tile on the RTL at the first
complete run, once it took the east edge counts at the first request rather
than in the first cycle of PAIRS (the neighbour's last edge row is
registered one cycle after stripe 1 sees PAIRS).

Runs
----

``signoff run signoff/clu_stripe.toml --only bench,gatesim -j 6`` on the
working tree (RTL freeze ``7959b3e``)::

   PASS  bench        15 of 15 items passed, 90 s
   PASS  gatesim      24 of 24 items passed, 669 s

The ``seams`` run on the RTL, and on the synthesized and final netlists
with each of their four X fills, prints::

   short seam jobs in order: start buffer schedule: 190 jobs, all 143 east requests at their expected cycles and rows

``+bench_fault=start_buffers`` (the model without the passing-over rule) on
the RTL ``seams`` run::

   ERROR short seam jobs in order: start buffer schedule: east request 7 for row 1 20 cycles after the first, expected row 1 18 cycles after it
   BENCH FAIL

``signoff run signoff/clu_stripe.toml --only mutants -j 8``, 548 s::

   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
   fail pending/*: nothing fails under the pending row clu_stripe:mutants: remove the row

The pending row was then removed. Mutants 23 and 27 are caught by
``test=seams`` (``mutants/runs/23.log``, ``27.log``)::

   23: east request 11 for row 4 44 cycles after the first, expected row 4 45 cycles after it
   27: east request 7 for row 1 18 cycles after the first, expected row 1 20 cycles after it

Survivors
---------

=======  ===================================================================
mutant   status
=======  ===================================================================
12       an ingest tracker of count 1 missed: a long list's entries fall
         three points later, which only ID fill's cycles show
18       an ID fill walker counted in the banks it does not read: other bank
         queues, root queries and IDFILL done move by a few cycles
32       one bit of the start buffers' age order held at 0: no port event or
         cycle changed; left to sign-off's proof, which did not finish
98       control draw: an ingest tracker always clear
107      control draw: ID fill's record of banks seen always taken
109      control draw: ID fill's cell queue never cleared at its start
=======  ===================================================================

For 12 and 18 the List entries and ID fill sections fix where entries fall
and which queue a walker takes, but not ID fill's walker, bank-turn and
write-back latencies, so no cycle of IDFILL done or of a root query follows
from the text, and no directed tile was built for them. Extending the model
to ID fill would mean stating those latencies first; that was not done.
