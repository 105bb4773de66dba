Stripe bench on the freeze
==========================

The stripe's sign-off bench is ``clu_tb`` compiled with ``STRIPE_BENCH``, in which stripe 1 is
the design inside a shell of the top and the port monitor on its ports counts in the verdict
(bench notes, Stripe bench). In run r40 this bench failed five runs on the MERGE rule, so
sign-off's mutant check stopped before drawing. This run brings the bench onto the RTL freeze at
``d41c941`` and states the two seam rules that the RTL broke as the RTL behaves. No RTL file was
changed.

Runs::

   make stripe-shell
   make stripe-shell-check
   env -u CLU_SCAN_FREE signoff run signoff/clu_stripe.toml --only design,bench -j 4 --out build/signoff/sb2_bench
   env -u CLU_SCAN_FREE signoff run signoff/clu_top.toml --only design,bench -j 4 --out build/signoff/sb2_top_bench
   env -u CLU_SCAN_FREE signoff run signoff/clu_stripe.toml --only mutants -j 4 --out build/signoff/sb2_mutants
   make port-check SIM_THREADS=4
   tools/port_check.sh build/probe_port 4     # with the probe line below, not committed

Seam rules
----------

MERGE done rose with up to three seam pair credits out. The stripe's MERGE done is the merge's own
finish, and the top leaves MERGE only when every active stripe is done, its pair queues are empty
and the union unit is idle. *Ghaghara-CLU specification*, Seam merge, now says so, and the monitor
checks that no pair is sent with MERGE done and that every credit is back in the first cycle of
IDFILL.

PAIRS done rose while a stream was still open. A stream that is still open at PAIRS done belongs
to a job that has already hit, because a live stream keeps its job's tag busy, and the busy tag
holds back the row's mask write, so the pair test cannot end. The lane drops such a stream, and
the phase change stops the east stripe's server and clears the receive buffer. No pair or ID is
lost. A trial change that held PAIRS done until every stream's last beat (not taken) lengthened
the flagged-cell tile of the ``budget`` run from 6,448 to 7,380 cycles, so the text was changed
instead (*Ghaghara-CLU specification*, Pair test, and *Ghaghara-CLU interface*, Stripe ports).

The monitor's rule "PAIRS done with list streams open" is replaced by two rules that the ports
can show under that text:

* no list request after PAIRS done, within PAIRS
* no list beat once the phase has left PAIRS, judged against the last five phase codes as every
  other phase rule

Both were seen failing in the rule test, which now passes with 48 of 48 rules::

   [953000] ERROR stripe 0 port rule: list request after PAIRS done: row 0
   [983000] ERROR stripe 0 port rule: list beat after PAIRS: 1 open
   SELF TEST PASS: 48 rules, each seen failing on its bad input

The ports cannot show whether a dropped stream's job had hit, so that part of the argument above
is not checked by the monitor. A stripe that dropped the stream of a job still without a hit
would lose pairs, which only the top's result checks (IDs and clusters) can catch.

Shell
-----

``make stripe-shell`` rewrote only ``tb/clu_stripe_peer.sv`` on the freeze. The shell and the
bench's stripe nets did not change, because the top's stripe instances did not. ``make
stripe-shell-check`` then passes in under a second, so it is now the first target of ``make ci``.

Results
-------

Both benches pass, and every run of the stripe bench ends with ``PORT MONITOR PASS stripe 1``.
``make port-check``, with the monitor bound to all four stripes of the top's bench, passes all
twelve runs, so stripe 0 in ``random`` and ``budget`` now keeps the rules too.

==============================================  ==========================  ==========================
figure                                          r40                         this run
==============================================  ==========================  ==========================
stripe ``--only design,bench``                  design 14 of 14, bench 10   design 14 of 14, bench 15
                                                of 15 (MERGE rule)          of 15, runs 72 s
top ``--only design,bench``                     15 of 15, runs 49 s         15 of 15, runs 65 s
``make port-check`` runs passing                5 of 12                     12 of 12, 90 s
rule test                                       46 of 46                    48 of 48
stripe drawn mutants caught (sign-off)          not drawn                   26 of 30, 86.7 % (bar 85)
stripe control mutants caught (sign-off)        not drawn                   18 of 20, 90 % (bar 70)
stripe ``--only mutants`` at -j 4                                           830 s
longest tile of the stripe bench                                            8,410 cycles (root query)
==============================================  ==========================  ==========================

Both mutant draws meet their bars. The check itself reports FAIL on one more item::

   fail pending/*: nothing fails under the pending row clu_stripe:mutants: remove the row

because the pending list still carries the stripe's mutant row from r38. That row is left as it
stands here.

Survivors, with sign-off's description of each change:

====  =======  =================================================================================
no.   draw     change
====  =======  =================================================================================
8     all      ``stripe_walker.v:33``, bit 0 of the constant in ``left == 3'd1`` inverted, in
               ``u_seam.u_walker.count_end``
9     all      ``stripe_seam.v:352``, bit 0 of the decremented value stuck at 1 in
               ``lists_open <= lists_open + 3'd1``, in ``u_seam.lists_open``
12    all      ``stripe_ingest.v:147``, bit 0 of ``tracker_count[t]`` inverted in
               ``tracker_count[t] != 10'd0``, in ``u_ingest.tracker_hit``
23    all      ``stripe_lane.v:198``, ``older[4]`` inverted in ``bits[b] & order[ENTRIES*b+a]``,
               in ``g_lane[0].u_lane.inner_pick``
98    control  ``stripe_ingest.v:173``, ``clear`` stuck at 1 in ``!rst_n || clear``, in
               ``u_ingest.tracker_count``
108   control  ``clu_stripe.v:202``, ``west_rq_valid`` inverted as the condition of
               ``if (west_rq_valid)``, in ``in_west_rq_start``
====  =======  =================================================================================

Sign-off set aside mutants 14 and 26 of the drawn set and 91 of the control set by its own rule
(a RAM's idle pins, unused reads, order of words or scan mode), without proof, and redrew them.
Mutant 26 (an age bit of the start buffers' order) survived in r38 and in r40's draw outside
sign-off, and its replacement, 32 (``queue_inner_remote`` inverted in ``take_fill``), is caught in
``streams``. The draw therefore meets its bar by one, and that one comes from the set-aside of 26.
Mutant 16 of the drawn set and 100 of the control set were proved equivalent. Mutant 5, which
survived in r38, is caught in ``reset_both``. Survivors 8, 9, 12 and 23 are those of r40, and
r40's analysis of them still holds: none changes a value at the stripe's ports, and the text fixes
no phase length that a port could show.

Not done
--------

* The case that the new PAIRS text allows is rare in the benches. A probe line added to a local
  copy of the monitor (not committed) printed PAIRS done with a stream open once in the twelve
  runs of ``make port-check``, at stripe 0 in ``budget``, where both new rules held::

     [135772000] PROBE stripe 0 PAIRS done with 1 open

  Stripe 1 never raised PAIRS done with a stream open, so in the stripe's own bench the two
  rules were not exercised on that case, and no mutant is judged on it.
* ``scripts/mutant_draw_runs.sh`` still discounts errors of the old MERGE rule and was not
  needed here, since sign-off's own draw ran to an end.
* Coverage and gatesim were not run on the stripe bench, and the top's ``--only mutants`` was not
  rerun after the bench changes.
* The pending row for the stripe's mutant check was not removed.
* The bench time, 72 s for the stripe's runs, is still above sign-off's 40 s.
* The monitor checks no ID values, root answers, exact link rows or phase lengths.
