Both probe-tile patches together
================================

The patches of r46 (ID fill's bank queues) and r47 (a start buffer with a
pair in flight gives way) were applied together to the freeze of
``d41c941`` in a scratch worktree, the stripe's peer copy was regenerated,
and the whole bench ran once. Neither patch is in the RTL on main.

Runs::

   git apply runs/r46-idfill-banks.patch
   git apply --include=rtl/stripe/stripe_lane.v runs/r47-early-hits.patch
   make stripe-shell
   env -u CLU_SCAN_FREE signoff run signoff/clu_top.toml --only bench -j 2 --out build/signoff/combo_bench
   make synth-stripe NUM_CORES=2

The specification part of r47's patch does not apply on top of r46's, so
only its RTL was taken.

Every run of the bench passes, and every tile of the ``budget`` run meets
8,524 cycles. Sign-off's verdict on the bench is FAIL only because the
pending row for the two misses has nothing left to hold::

   fail pending/*: nothing fails under the pending row clu_top:bench: remove the row

=====================================  ==========  ===========
``budget`` tile                        freeze      both patches
=====================================  ==========  ===========
3, zigzag seams, 2,047 pairs           8,405       8,388
5, root queries                        8,410       8,387
8, deferred cells                      8,185       8,175
10, lone 682 by 3 job                  8,368       8,400
11, seam jobs at every row end         8,393       8,483
12, tile A (V1)                        8,344       8,335
16, ID fill in one bank at a time      9,661       8,506
17, 160 early hits                     5,989       5,680
18, 45 by 45 job in the last row       8,437       8,445
19, early hits beside a long job       8,638       8,375
=====================================  ==========  ===========

The other budget tiles moved by less than 20 cycles. The workload tiles
take at most 8,323 cycles (8,340 on the freeze).

Synthesis gives 61,984 stripe cells, 14,697 of them registers (56,611 and
13,846 on the freeze), and its estimate misses the clock by 63 ps on a path
of ID fill's new row search (``u_idfill.row`` to ``u_idfill.detour_row``).
With that content the stripe's outline must be derived again, since the die
of 30,470 um2 would fall below the die-over-content band.

Not run: layout, coverage, mutants, gate-level simulation and equivalence.
Tiles 16 and 11 keep 18 and 41 cycles of margin, and r46 found the first
moves by up to 59 cycles with its settings, so neither is a bound.
