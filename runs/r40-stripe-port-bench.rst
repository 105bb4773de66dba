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

Run r26 had the same answer for ``bind``. The monitor was therefore first bound to
``clu_stripe`` in a file of its own and run by ``make port-check`` beside the bench (the sections
up to Results below). The second part of this run makes the stripe the design of its own bench
(Stripe as the design), so that the monitor counts in sign-off. The design and the draw were not
changed, and nothing was excluded or set aside.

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

First results
-------------

==========================================  ============  =====================================
figure                                      before (r38)  with the bound monitor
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
in r38, because neither the sign-off bench nor the RTL changed in that first part.

Stripe as the design
--------------------

The stripe's bench is now ``clu_tb`` compiled with ``STRIPE_BENCH``. It holds a shell of the top,
``clu_top_shell``, with one stripe taken out and its connections brought out as ports, and
connects ``clu_stripe dut`` and the port monitor to the shell (bench notes, Stripe bench). The
shell, the bench's stripe nets and the other stripes are written by ``scripts/stripe_shell.py``,
and ``make stripe-shell-check`` fails when a committed file is stale. It was seen failing twice,
once with stripe 0's phase slice edited in the committed shell and once with stripe 0's ID changed
in the top::

   stripe shell: tb/clu_top_shell.sv differs from a fresh one, run make stripe-shell

Two sign-off answers shaped the bench. With the other three stripes built from ``clu_stripe``,
the bench check failed::

   fail dut: clu_stripe must stand once, as dut; found: clu_tb.dut, clu_tb.u_top.u_stripe1,
        clu_tb.u_top.u_stripe2, clu_tb.u_top.u_stripe3

so they are built from a generated copy of the stripe's RTL with every module renamed
``peer_``, and carry no mutant. Stripe 0 was the first design, but it has no west neighbour, so
its list server, west edge state and edge labels never move, and mutants there could not be
caught. Stripe 1 is the design instead.

Runs::

   env -u CLU_SCAN_FREE signoff run signoff/clu_stripe.toml --only design,bench -j 2 --out build/signoff/sb_bench
   env -u CLU_SCAN_FREE signoff run signoff/clu_stripe.toml --only mutants -j 2 --out build/signoff/sb_mutants
   cp build/signoff/sb_mutants/mutants/bench0/obj/bench build/mutant_bench/bench
   scripts/mutant_draw_runs.sh build/mutant_bench/bench build/mutant_draw 2 150 0 1 2 3 4 5 6 7 8 9 10 11 12 13 15 \
     17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 90 92 93 94 95 96 97 98 99 101 102 103 104 105 106 107 108 109 110 111

The design check passes, 14 of 14 items. The bench fails, 10 of 15 items, because five runs
break the MERGE rule at stripe 1 (``cases``, ``table``, ``seams``, ``budget``,
``reset_core``)::

   FAIL  bench        10 of 15 items passed, 97 s
         fail run/test=cases: BENCH FAIL, after: [23354000] ERROR stripe 1 port rule: MERGE done
         with seam pair credits out: 1 out

The PAIRS rule that stripe 0 broke in ``random`` holds at stripe 1. The RTL change for the MERGE
rule was not on any branch when these runs were made, and the rule stays in. Sign-off's mutant
check then stops before drawing::

   OPEN  mutants      0 of 1 items passed, 167 s
         error run: with no mutant on, run test=cases of clu_tb does not pass on the RTL as Yosys
         reads it

Draw outside sign-off
---------------------

To see what the bench would score, the mutant bench that sign-off built in the second command
(``bench0/obj/bench``, stripe 1 mutated, the other stripes at RTL) was run outside sign-off by
``scripts/mutant_draw_runs.sh`` for the 50 mutants of the stripe's draw (r38's numbers) and for
no mutant (number 150). A mutant is caught when a run hangs for 60 s, crashes or fails. In the
five runs that fail without a mutant, only an error beyond the MERGE rule counts. With no mutant
every run passes this test, and 43 of the 50 mutants are caught.

==========================================  ============  =====================================
figure                                      r38           stripe 1 as the design, outside
                                                          sign-off
==========================================  ============  =====================================
drawn mutants caught                        24 of 30      25 of 30 (bar 26)
control mutants caught                      18 of 20      18 of 20 (bar 14)
survivors, drawn                            5, 8, 9, 12,  8, 9, 12, 23, 26
                                            23, 26
survivors, control                          98, 108       98, 108
==========================================  ============  =====================================

Mutant 5 is caught in ``gates``, the first run, by "ID push after the last slot" and "EGRESS
done with the IDs pushed not one for each point". Every other verdict is as in r38. The draw
still misses its bar by one. These figures are not sign-off's, and they hold only once the MERGE
rule passes on the RTL with no other change to what the bench sees.

No check of a per-phase length was added. The specification gives a per-phase worst case for
each row of Worst case by phase, but the four survivors that move time (8, 9, 12, 23) act in the
pair test and ID fill, whose rows are not yet a bound (Pair test row) or need the bank and list
segment figures K and L of each tile, which the bench does not compute.

The top's bench compiles ``clu_tb`` without ``STRIPE_BENCH`` and is unchanged. After the bench
and monitor changes of this run, ``--only design,bench`` on ``signoff/clu_top.toml`` (``--out
build/signoff/sb_top_bench``) passes 15 of 15 items, with its runs at 49 s in all, and ``make
port-check SIM_THREADS=2`` gives the same answer as before: 5 of 12 runs pass and the rule test
passes with 46 of 46 rules.

Bench time
----------

Run one after another on this machine under load, the twelve runs of ``sb_bench``'s build took
66 s (``streams`` 11.3 s, ``budget`` 10.3 s, ``random`` 9.4 s), against 60 s for the top's bench
before. The bench was not made faster, and it is still above sign-off's 40 s. Sign-off's figure
``rtl_simulation_s`` (23.0 s) sums only the runs that pass.

Not done
--------

* Sign-off's mutant, coverage and gatesim checks were not run to an end on the stripe bench,
  because five runs fail on the MERGE rule.
* The top's ``--only mutants`` was not rerun after the bench changes of the second part.
* ``make port-check`` was run on the RTL only, not on the synthesized or routed netlists.
* The bench time was not brought under 40 s.
* The monitor checks no ID values, root answers, exact link rows or phase lengths.
