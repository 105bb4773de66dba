Stripe port bench
=================

The stripe's sign-off bench is ``clu_tb``, which drives ``clu_top`` and mutates the stripe as
``dut.u_stripe0``. Its survivors are therefore judged at the top's ports only, where r38 left the
stripe at 24 of 30 drawn mutants caught (bar 26) and 18 of 20 in control logic (bar 14). Design
review finding C3 asks for the stripe to be checked at its own ports in every cycle against the
interface, and for its phase lengths to be held to the specification's per-phase rules where the
specification fixes them, with the design and the draw unchanged.

A monitor of the stripe's port rules was written (``tb/checks/stripe_port_monitor.sv``, rules in
the bench notes, Stripe port monitor). It cannot be part of the sign-off bench. With one port of
``dut.u_stripe0`` connected into a trial monitor from ``clu_tb`` (a local edit, not committed),
sign-off's design check fails::

   FAIL  design       13 of 14 items passed, 7 s
         fail bench/inside: 2 places where the bench reaches inside the design:
         tb/clu_tb.sv:434 dut.u_stripe0, tb/clu_tb.sv:434 dut.u_stripe0

Run r26 had the same answer for ``bind``. The monitor is therefore bound to ``clu_stripe`` in a
file of its own and run by ``make port-check`` beside the bench, and the sign-off's mutant score
does not move. The design and the draw were not changed, and nothing was excluded or set aside.

Runs::

   env -u CLU_SCAN_FREE signoff run signoff/clu_stripe.toml --only design -j 4 --out build/signoff/probe_design
   make port-check SIM_THREADS=2
   env -u CLU_SCAN_FREE signoff run signoff/clu_stripe.toml --only bench -j 2 --out build/signoff/bench_stripe
   env -u CLU_SCAN_FREE signoff run signoff/clu_top.toml --only bench -j 2 --out build/signoff/bench_top
   env -u CLU_SCAN_FREE signoff run signoff/clu_stripe.toml --only mutants -j 2 --out build/signoff/mutants_stripe
   env -u CLU_SCAN_FREE signoff run signoff/clu_top.toml --only mutants -j 4 --out build/signoff/mutants_top

The first command ran with the trial edit in place. The draw's survivors were run with the monitor
on sign-off's own mutated netlist of the stripe (from r38's ``--only mutants`` run, same RTL),
compiled with the bench, the monitor and its bind file, in all twelve runs with
``+signoff_mutant=N`` and ``+verilator+rand+reset+1``. Every mutant of the draw was also run in
``seams``, ``table``, ``random`` and ``reset_core`` with a limit of 90 s a run.

Port rules on the RTL
---------------------

``make port-check`` took 130 s at two threads. Five runs pass, and the rule test passes with all
46 rules seen failing on their bad inputs. Seven runs fail on two rules, each a difference
between the RTL and the text:

* MERGE done rises with one to three seam pairs still without credit, in ``cases``, ``table``,
  ``seams``, ``budget``, ``gates`` and ``reset_core`` (stripes 0 to 2). *Ghaghara-CLU
  specification*, Seam merge, says a stripe reports MERGE done only when every pair credit of its
  seam has returned. In the RTL the stripe's MERGE done is the merge's own finish, and the top's
  sequencer leaves MERGE only once its pair queues are empty and the union unit is idle, so no
  result changes. Either the text or the stripe's done must change.
* In ``random``, stripe 0 raised PAIRS done 11 cycles before the last beat of a whole-list stream
  of row 61, where *Ghaghara-CLU interface*, Stripe ports, says the requesting stripe reads out
  every stream it opened to its last beat::

     [50422000] ERROR stripe 0 port rule: PAIRS done with list streams open: 1 open

  The other stripes were still busy, and the stream ended in PAIRS. Had every stripe been done,
  the phase change would have stopped the server and the requester in mid-stream.

Both rules stay in, so ``make port-check`` fails on the freeze.

The same commits applied to the later main at ``e5a3b16`` (the union unit's write buffer) were run
once more with ``make port-check SIM_THREADS=4`` (81 s). The MERGE rule fails in the same six
runs, ``random`` passes, and ``budget`` fails on PAIRS done with a stream open (stripe 0) and on
the bench's own tile-bound miss of tile 12 (8,551 cycles against 8,524).

Survivors at the stripe's ports
-------------------------------

====  ============================================  ==============================================
no.   change                                        with the port monitor
====  ============================================  ==============================================
5     egress reads one row past a stripe whose      caught in all twelve runs: "ID push after the
      point count is a multiple of four             last slot", for example 1,028 IDs for 1,024
                                                    points in ``workload``
8     the seam server's walker ends a counted list  not caught: every served stream has the same
      one step late                                 beats, end mark and ``next``
9     the seam port's open-list count keeps bit 0   not caught: the count runs past 4 (up to 7 was
      set when it does not count up                 seen), so the lane's own limit of four streams
                                                    holds; the count blocks a lane 13 cycles a
                                                    stripe in ``budget`` and moves one ``seams``
                                                    tile by a cycle
12    a list tracker with a count of 1 is not seen  not caught: entries are not visible at any port
      as a hit
23    inner start walker's age bit inverted         not caught: it changes only the order of two
                                                    local bank reads
26    age bit "entry 6 before entry 2" never set    not caught: the same buffer is picked in every
                                                    case (r38)
====  ============================================  ==============================================

For 8, 9, 12 and 23 the text fixes no length that a port can show. *Ghaghara-CLU specification*
states where a list is split (List entries), that a lane keeps up to four streams open and serves
its start buffers oldest first (Pair test), and that a stream ends at the list end or the count
(interface, Stripe ports). The first two are limits or internal orders, and the monitor holds the
stream end exactly. A phase length bound would need a cycle rule per phase, which the Cycle budget
section gives only for the whole tile. Mutant 9 was also rebuilt by hand in a copy of
``stripe_seam.v`` in the build folder, with counters of the open lists: ``seams`` and ``budget``
gave the same tile cycles as the design (8,392 for the seam row end tile, for example), but for
one ``seams`` tile that took 1,667 cycles against 1,666.

With the monitor on, the other mutants of the draw broke these rules in the four runs: ID rules
(5 and 109), edge state (10, 13), edge labels (15, 29, 92, 99, 104), served lists and list
requests (30, 92, 101), IDFILL done (94), the clear (92) and the sweep count (92). The two
control survivors, 98 and 108, broke none.

Results
-------

==========================================  ============  =====================================
figure                                      before (r38)  after
==========================================  ============  =====================================
stripe, drawn mutants caught (sign-off)     24 of 30      24 of 30, the same six survivors
stripe, control mutants caught (sign-off)   18 of 20      18 of 20 (98 and 108 survive)
stripe ``--only mutants`` at -j 2                         1,507 s
top, drawn mutants caught (sign-off)        28 of 30      28 of 30, PASS, 1,188 s at -j 4
top, control mutants caught (sign-off)      19 of 20      19 of 20
stripe survivors caught at its own ports                  1 of 6 (mutant 5), outside sign-off
``make port-check`` runs passing                          5 of 12, rule test 46 of 46
stripe ``--only bench``                     pass          PASS, 15 of 15 items, 68 s
top ``--only bench``                        pass          PASS, 15 of 15 items, 72 s
==========================================  ============  =====================================

The stripe's mutant check still fails its bar by two, with the same verdict for every mutant as
in r38, because neither the sign-off bench nor the RTL changed on this branch.

Not done
--------

* ``make port-check`` was run on the RTL only, not on the synthesized or routed netlists.
* Coverage and gatesim were not run.
* The monitor checks no ID values, root answers, exact link rows or phase lengths.
