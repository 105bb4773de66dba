Checks at the SRAM pins and stripe ports for the stripe's survivors
===================================================================

The stripe's mutant draw left survivors whose changes reach no port of the
top: an egress read past a stripe's last slot, the seam walker's count end,
ID fill's queued flag reset, a bank enable with no request and the lane's
four-job limit. Two checks were added to the testbench to see inside the
stripe without naming its internal signals, which synthesis, the layout and the
mutant step flatten and rename. Both are attached with ``bind`` to parts that
keep their names in every form of the design:

* ``tb/checks/sram_idle_check.sv``, at every SRAM macro's pins: no macro is
  enabled in an idle cycle. ``tb/checks/tile_activity.sv`` marks those cycles
  from the top's ports (a core reset from its eighth edge on, and the time
  between a reset or a tile's clear and the next accepted beat).
* ``tb/checks/stripe_id_check.sv``, at ``clu_stripe``'s spine ports: each
  stripe returns exactly one ID for each point it received, in transfers of
  one to four IDs with only the last short, only in EGRESS and within the
  top's 32 credits.

The three files are in the bench file lists of both levels, and ``clu_tb.sv`` is
unchanged, so the power runs, which build the bench from their own list, still
build.

Method
------

As in r19, an uncommitted copy of each level's configuration adds
``+activity`` to the ``seam_budget`` run, which turns its listed tile-time miss
into a note, and each level is run on its own::

   env -u CLU_SCAN_FREE signoff run build/cfg/clu_stripe.toml --only mutants -j 3 --out build/signoff/mutants-stripe-before
   env -u CLU_SCAN_FREE signoff run build/cfg/clu_top.toml --only mutants -j 3 --out build/signoff/mutants-top-before

"Before" is commit ``7902b5d`` and "after" is this branch with the two checks.
The draw is the same in both, mutant for mutant.

Results
-------

=======================================  ============  ============
figure                                   before        after
=======================================  ============  ============
stripe, drawn mutants caught             27 of 30      28 of 30
stripe, control mutants caught           18 of 20      18 of 20
top, drawn mutants caught                24 of 30      25 of 30
top, control mutants caught              18 of 20      18 of 20
run time at -j 3, stripe                 476 s         386 s
run time at -j 3, top                    1,192 s       1,040 s
=======================================  ============  ============

The stripe now meets its bar of 26. The draw has moved since r19 because the
RTL text changed, and two of r19's five survivors (the bank enable and the
queued flag) are no longer drawn. Mutant 5, the egress read past the last slot,
is caught in every run by the ID count::

   ERROR clu_tb.dut.u_stripe0.u_id_check: 20 IDs returned for 16 points stored

At the top the SRAM check also catches mutant 28 (stripe 0's seam walker
started in every cycle, which serves no west neighbour), whose bank reads now
show in the reset cycles::

   ERROR SRAM clu_tb.dut.u_stripe0.g_bank[3].u_bank.u_macro.u_idle_check enabled in an idle cycle

The top stays one under its bar of 26 (85%). Its other survivors are
unchanged: stripe 3's seam serving state, a walker-ready term of stripe 2's ID
fill, the table walker's word valid, a lane slot's adopt register bit and the
lite clock mux in test mode. The ID count has no stripe to bind to in the
top's mutant step, which flattens the stripes into the top.

Each check was seen to fail on a bad input, from scratch copies of the RTL
that were not committed. The ID count fails on mutant 5 of the draw. The SRAM
check fails in all twelve runs, and is the only check that fails, when the
crossbar enables every bank while ``rst_n`` is low. Two versions of r19's
bank enable with no request also fail it, in the power-up reset, before their
later hang. With no mutant, all twelve runs pass on the RTL and on the stripe
mutant step's own reading of the RTL. The netlist runs are described below.

Survivors
---------

=====================================================  ======================================
survivor                                               why the bench cannot see it
=====================================================  ======================================
stripe 7: the seam walker's count end one step late    The seam limits only a remote inner
                                                       list, whose count of 1 or 2 is exact,
                                                       so the list's end mark stops the walk
                                                       in the same step. No legal tile tells
                                                       the two apart.
stripe 107: the seam port's start register loaded      A list request always starts at the
only when no request is valid                          cell's head (bit 10 set), because a
                                                       resume request is never sent, so the
                                                       stale value equals the new one in the
                                                       bits that are used.
stripe 31: the lane's open-job count leaves reset as   Every pair-test length of every stripe
2 instead of 0                                         and tile in all twelve runs is the
                                                       same with and without it. A scratch
                                                       copy with the reset value 2 is caught
                                                       by ``reset_core`` (lattice tile 5,061
                                                       cycles after a reset, 3,653 after a
                                                       tile), so the mutant as the mutant
                                                       step reads it does not act as that
                                                       change. The cause was not found.
stripe 102: ID fill's read-ahead enabled in defer      Tile times move by -15 to +10 cycles.
mode after the answers open instead of before          The specification's phase estimates
                                                       are not bounds, so no check can hold
                                                       a phase to a few cycles.
=====================================================  ======================================

A pair-test time check was tried and dropped: a stripe's pair test against
the tile's largest stripe pair count plus a fixed start. It cannot be held to
the rate of one pair a cycle, because the zigzag seam tile's pair test took
2,118 cycles for 316 pairs and a tile without pairs still takes 270 cycles for
the head copy, and mutant 31 changes no pair-test length that it would measure.

Netlists
--------

The checks were compiled with the stripe's routed netlist and with the top's
netlist as the sign-off's gate-level step builds them (the netlist first, then
the RTL and the bench). Both compile. On the stripe's routed
netlist from r22 the runs ``gates``, ``reset_core``, ``cases`` and ``seams``
from a random start and ``table`` and ``reset_both`` from all ones pass with
the checks. The first netlist runs showed the ID count failing in the
power-up reset, because the stripe's ``rst_n`` port is random until the core
reset has passed the top's synchronizer and one low sample armed the check.
The check now starts only once the core reset has been low for eight edges.
The mutant figures above were taken before that change, which only delays
the start of the check in the power-up reset.

On the top's netlist from r22, with the stripes as RTL, ``registers`` from a
random start and ``reset_both`` from all ones pass. ``gates`` from a random
start failed without any error from the new checks: its third tile (stripes 0
and 2 edges, stripe 1 empty again) did not finish within 150,000 cycles. The
cause was not looked into, and it is not known whether the same netlist fails
that run without the checks.

Not run
-------

The sign-off's gatesim and coverage checks were not run with the new files.
Only the netlist runs named above were run by hand, on netlists from r22. The
runs table was not updated.

Taken out again
---------------

The first whole sign-off on the freeze (r28's first attempt) failed the
``design`` check at both levels on these files::

  FAIL  design  13 of 14 items passed
    fail bench/inside: 6 places where the bench reaches inside the design:
    tb/checks/tile_activity.sv:50 bind clu_tb, tb/checks/sram_idle_check.sv:18
    bind fakeram_256x64, ...

Sign-off does not accept a bench that binds into the design, and the mutant
runs above did not run that check. The three files were therefore removed
from the bench and the repository, and the figures of the "after" column do
not stand. Without them the draw above catches 27 of 30 at the stripe (the
bar is 26) and 24 of 30 at the top, both on the RTL before the lane changes.
The survivors they caught (an egress read past the last slot, a seam walker
started in the reset cycles) are listed again in the bench's notes as work
that changes no port.
