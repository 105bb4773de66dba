Flat timing and the partition's timing views
============================================

Both own checks that failed in r22 were taken again on r22's layouts of
commit ``45eedf7`` (the stripe's routed database and the top's ECO database,
with both levels' sign-off runs of r22). Nothing was laid out again. Flat
timing failed at the slow corner in func with -10.39 ps, and the views check
failed at the slow corner with 9.88 ps against its 8 ps tolerance. Both
failures came from the checks' own inputs, not from the design.

Flat timing against the top's sign-off
--------------------------------------

The worst flat path and the top's own worst path are the same one, from
``s_axis_tvalid`` to ``u_seq.settle_q[1]``. Side by side at the slow corner
in func, with the top's sign-off report
(``timing/func/SS/setup.rpt`` of r22) and the flat sessions:

=================================  ===========================  =====================  ===========================
item                               flat, r22 script             top sign-off (r22)     flat, this run
=================================  ===========================  =====================  ===========================
input delay reference pin          ``u_stripe3/u_pairs.``       ``u_eqtab.gen_query``  ``u_egress.gen_queue[1].``
                                   ``window_label[2][45]``      ``[2].parent[4]``      ``u_queue.storage[28][10]``
reference clock arrival (late)     477.61 ps                    469.60 ps              469.48 ps
port driver and slew               BUFx2, 43.23 ps, 80 ps       BUFx2, 43.8 ps, 79 ps  BUFx2, 43.81 ps, 79 ps
port to D                          581.75 ps                    578.6 ps               578.61 ps
capture clock at ``settle_q[1]``   415.13 ps                    428.7 ps               428.74 ps
derates, uncertainty               5%, 38 ps                    5%, 38 ps              5%, 38 ps
library setup time                 28.16 ps                     28.5 ps                28.48 ps
extraction                         the flow's                   sign-off's             sign-off's
slack                              -10.39 ps                    +14.07 ps              +14.17 ps
=================================  ===========================  =====================  ===========================

Two things set the flat check apart, and neither is a property of the
design.

The port budgets count from the mean clock arrival at the registers. The
top's sign-off and the hand-off constraints take that mean over the top's own
registers, with the stripes as timing models. Read flat, the 36,415 stripe
registers joined the mean, so the reference moved from the top's mean
(423.55 ps, 5,078 registers) to 442.75 ps over all 41,493, and the input
budget started about 19 ps later. The script now reads a run-time copy of the
constraints in which the mean is taken over the top's registers alone, by the
same measure that the constraints use, and it prints the reference it took::

  flat func slow clk reference u_egress.gen_queue[1].u_queue.storage[28][10]$_DFFE_PP_/CLK
    at 431.75 ps, top mean 431.75 ps over 5078 registers, all 449.37 ps over 41493

The flat sessions read the flow's extraction, whose lower via resistance
made the top's clock tree faster than sign-off's extraction does. The capture
flop's clock came 13.6 ps early, most of it in the stages from
``clkbuf_2_0_0_clk`` to ``clkbuf_4_0_0_clk``. The make
target now gives the script both levels' sign-off netlists and each corner's
sign-off extraction, the stripe's read with ``read_spef -path`` for each copy.

The reference alone took the path to +4.36 ps on the flow's extraction, and
sign-off's extraction then to +14.17 ps, which is the top's own figure within
0.1 ps. The port's driver, slew and derates were the same on both sides. No
budget, derate or uncertainty was changed.

``make flat-timing NUM_CORES=1 SIGNOFF_OUT=<r22 build>/signoff``, one call a
mode:

=======  ======  ==================  ==================  =================  =================
mode     corner  setup before        setup after         hold before        hold after
=======  ======  ==================  ==================  =================  =================
func     slow    -10.39 (FAIL)       +14.17              +26.37             +25.29
func     fast    +266.22             +290.11             +10.05             +9.70
shift    slow    +4,627.68           +4,658.98           +26.37             +25.29
shift    fast    +5,305.59           +5,335.00           +10.05             +9.70
capture  slow    +4,627.68           +4,658.98           +26.37             +25.29
capture  fast    +5,305.59           +5,335.00           +10.05             +9.70
=======  ======  ==================  ==================  =================  =================

All six sessions pass, TNS is 0 in each, and the fast hold (+9.70 ps) equals
the top's sign-off hold of r22. The worst hold path is the scan hop into
``u_egress.gen_queue[0].u_queue.storage[6][2]``. In shift and capture the
reference is ``u_eqtab.gen_query[3].queue_label[2][0]``, the register that
the top's sign-off takes in shift at the slow corner.

The settle counter
------------------

The path runs from the tile start (``s_axis_tvalid`` and ``tready`` in
``clu_ingress``) through the next-phase decision into the settle counter and
its inferred clock gate. The counter is read only from PAIRS on, and INGEST
always ends in a reload, so ``clu_seq`` no longer reloads it when leaving
IDLE. That takes the port off the counter and its gate, which are the first,
second and third worst paths of the top's sign-off (+14.07, +17.1 and
+21.2 ps). The next one there is ``m_axis_tready`` to
``u_seq.stripe_gate_q[1]`` at +25.0 ps. The top was not laid out again, so
the gain was not measured on a layout.

The change is not register-equivalent: ``settle_q`` holds another value
during INGEST. A bounded equivalence run of the old and new sequencer (all
outputs compared, 60 cycles from reset, free inputs, SymbiYosys with yices)
found no difference, and the same run with the reload dropped at PAIRS
instead failed at cycle 12. It was run in a scratch folder and is not part of
the repository, and it is bounded, not a proof. The equivalence check was not run.

The testbench on the changed RTL (``signoff run signoff/clu_top.toml --only
bench -j 3``) gives the same result as r22. Eleven runs pass, and
``seam_budget`` fails as before on the zigzag seam tile (10,632 cycles
against 8,524). Every bench figure equals r22's, ``bench_tile_cycles=8388``
among them.

Timing views against the partition's sign-off
---------------------------------------------

The views check failed at the slow corner on two ports::

  slow: port timing: west_rs_data[37] setup: layout 698.62 ps, model 688.74 ps
  slow: port timing: scan_in[7] setup: layout 1333.12 ps, model 1341.23 ps

Each corner's view was already written in a session of its own, with only
that corner's libraries read and no ``set_driving_cell`` in its constraints.
The model's tables also cover the check's conditions: zero input slew is the
first table point, and the 5 fF load falls between table points on a nearly
straight part of the curve. The difference was the extraction. Timed on the
flow's extraction, which the views were written from, the layout side of the
check gives +689.45 ps for ``west_rs_data[37]`` and +1,341.31 ps for
``scan_in[7]``, within 0.7 ps of the model. Sign-off's extraction puts 0.26 fF
less on the output buffer's net and 0.63 fF less after the inverter ahead of
it, but more via resistance on the clock and scan wires.

The views are now written from the partition sign-off's own extraction of
each corner, so ``make signoff`` writes them after the stripe's sign-off run
and before the top is built. ``make views-stripe`` fails at its signature
when that extraction is missing. CI still writes them from the placed
database with estimated parasitics.

``make views-check VIEW_CORNERS=<corner>`` on the new views, 8 ps tolerance:

=========  ==================================  ==================================
corner     before (r22)                        after
=========  ==================================  ==================================
fast       7.06 ps, ``scan_in[7]`` setup       -0.43 ps, ``west_rs_data[0]`` setup
typical    7.63 ps, ``scan_in[7]`` setup       -0.39 ps, ``west_rs_data[17]`` hold
slow       -9.88 ps, ``west_rs_data[37]``      -0.81 ps, ``east_link[29]`` setup
           (FAIL, 2 ports)
=========  ==================================  ==================================

The model is now at most 0.40 ps optimistic in setup and 0.15 ps in hold at
any corner, over 1,844 port checks a corner.

Checks on bad inputs
--------------------

The views check was seen to fail on a bad input in r18, with the slow model
put in the fast one's place (1,681 disagreements). Flat timing was seen to
fail in r20 (unconstrained endpoints with the clock gates' conditioned arcs)
and in r22 (the setup miss above). After these changes, a func session at
the fast corner with a missing extraction named for ``u_stripe2``
(``CLU_STRIPE_SPEF_u_stripe2``) failed as it should::

  flat_timing: missing file .../clu_stripe/6_final.spef.missing
  FLAT TIMING FAIL: 1 problems

The views check was not run on a bad input again, and the flat script's new
failure for constraints that take no budget from the mean arrival was never
triggered.

Not checked
-----------

* The top was not laid out again with the new sequencer, and the top's
  sign-off, the equivalence check and flat timing were not run on it.
* The views written here were not used for a top build, and the hand-off
  folder still takes the flow's SPEF of the stripe.
* The flat figures rest on r22's sign-off extraction, which has one model
  for all corners in this kit.

Root gates on the new freeze
----------------------------

On the freeze with the lane and merge changes, the flow's final report of
the top missed setup by 7.8 ps from ``s_axis_tvalid`` to
``u_seq.stripe_gate_q[2]``, the next input path after the settle counter,
through the same next-phase decode. In IDLE the root gate registers now take
``hold_next | tile_start`` (egress ``hold_next & ~tile_start``) directly,
which is the same function with one gate after ``tile_start``. The old and
new sequencer were proved equivalent with their registers matched by name::

  read_verilog gold.v gate.v; proc; async2sync
  equiv_make clu_seq_gold clu_seq_gate equiv
  equiv_simple -seq 2; equiv_induct; equiv_status -assert
  Equivalence successfully proven!

A copy that leaves ``tile_start`` out of the stripe gates fails the same
script (8 unproven cells). The top's flow report then read +6.8 ps (worst
path from an equivalence-table walker into a table macro), and sign-off's
``slack`` and ``electrical`` on that trial layout +20.8 ps setup and +5.9 ps
hold (``u_seq.done_port[3]`` to ``u_ingress.thresh_port[1][3]`` at the fast
corner). The whole run on the freeze is r28.
