Make signoff on the freeze at 8bc3d69
=====================================

The freeze brings together list entries for long cells (r31), the pair
scheduler's parked row and early outer walks (r32), seam unions under the
sweeps (r33), ID fill's four-cell hand-out (r35) and eight start buffers and
sixteen tags a lane (r37). With all five, every tile of the testbench within
the budget's conditions meets 8,524 cycles on the RTL, so the bench, gatesim,
coverage and mutants run inside sign-off for the first time.

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=6 SIGNOFF_JOBS=6
POWER_SIM_THREADS=3`` ran in a fresh clone of commit ``3ed65bd`` with an
empty build folder, from 00:39. The stripe's run ended OPEN and the top's
FAIL on three setup endpoints. The make was stopped in its own checks, the
ECO stage was given clock buffers for those endpoints (``d4fb072``,
``0ad5ea3``), the
top's bump map was drawn again for the new die (``f951065``), and in the
same clone, after ``git pull``, ``make eco-top`` redid the ECO alone and the
top's whole sign-off ran again with ``--record``. A first rerun failed the
port skew check and was stopped; the buffer was changed (``0ad5ea3``) and the
second rerun is the top's record. The own checks then ran on that build.

Stripe outline
--------------

The five changes took the synthesized stripe from 42,791 to 56,180 cells
(13,846 of them registers), and on r28's die of 25,303 um2 the routed cells
came to 10,874 um2, 65% utilization. Two trial routes in the working build
sized the die again to the band's middle::

  die 25,303 um2   cells 10,874 um2   die over content 1.603
  die 30,224 um2   cells 10,899 um2   die over content 1.911
  die 30,470 um2   cells 10,899 um2   die over content 1.927, utilization 53.7%

The top follows by its geometry script: stripes 213.732 x 142.560 um at a
pitch of 223.488 um, channels of 9.756 um, die 944.676 x 178.200 um.

Stripe
------

::

  SIGNOFF OPEN clu_stripe: 27 passed; open: mutants
  figures: synth_cells=56172 die_area_um2=30470 cell_area_um2=10899.0
    die_per_content=1.9267 die_aspect=1.4992 utilisation_pct=53.72
    power_mw=36.012 setup_slack_ns=0.055062 hold_slack_ns=0.004168
    lines_percent=99.89 branches_percent=99.82 mutants_percent=76.67
  ir: VDD 0.336%, VSS 0.350% (at most 0.7%)
  drc: 0 markers, the deck on 66 of the die's 330 windows

The bench passes all fifteen items, and gatesim all 24 on both netlists.
The worst hold, +4.2 ps at the fast corner, is the stripe's ``scan_in[0]``
port into the first scan flop against the port budget of 0 ns, and the
worst setup is in ID fill (``u_idfill.todo`` to ``next_deferred``). The
mutant check caught 23 of 30 (85% needed) and 18 of 20 control mutants; the
survivors and the one later caught are in r38.

Top, first run
--------------

::

  SIGNOFF FAIL clu_top: 27 passed; failed: slack; open: levels
  fail setup/func/SS: -0.015186 ns (at least 0), m_axis_tready to
    clockgate$_16/ENA; 3 of 12723 endpoints miss, by 0.01865 ns in all

The result stream's ``m_axis_tready`` enters at the north edge, crosses the
stripes through nine buffers (0.27 ns) and reaches three clock-gate enables
in the egress logic of the spine. Its input delay of 550 ps counts from the
mean register arrival (0.598 ns), while the gates take their clock from an
early leaf of the tree (0.488 ns) through a BUFx2 whose 140 ps slew gives the
gate an 88 ps setup time. The flow had timed the port against another
reference and repaired nothing there. A setup repair on the routed
database (``repair_timing -setup`` with the slow libraries and the
functional constraints) inserted 44 buffers and left the path at the same
slack, because its delay lies in the port's budget and the long wire, not in
sizable logic. A buffer in front of each gate's clock pin sharpens the
gate's clock edge and moves the check later. The gated registers had at
least 22 ps of hold at the fast corner. With a BUFx4 (``d4fb072``), sign-off's
``parasitics,slack`` on the rebuilt ECO gave +4.2 ps of setup, but the whole
top run that followed failed the port skew check, because the gated
registers (``u_seq.settle_q``, ``active_q`` and ``sweeps_tile``) drive ports::

  fail port_skew/func/SS/clk: 0.072335 ns (at most 0.0625),
    u_seq.settle_q[0]$_SDFFE_PP1P_/CLK at 0.6269, mean 0.5546

That run was stopped. Timing the candidates on the routed top with the slow
libraries put the BUFx6f's shift of those registers about 20 ps below the
BUFx4's for nearly the same gain at the enables, and sign-off's
``parasitics,slack,clocks`` on the rebuilt ECO (``0ad5ea3``) gave::

  setup/func/SS 0.005036 ns, m_axis_tready to u_seq.stripe_gate_q[2]$_SDFF_PP1_/D
  hold/func/FF  0.00811 ns
  port_skew/func/SS/clk 0.051511 ns (at most 0.0625), u_seq.settle_q[0] at 0.6061

The whole top run was then made on that ECO.

The first run also read the top's drop from feed points drawn for r28's die
of 870.5 um, so the east 69 um had no bumps (0.80% VDD and 0.88% VSS). The
bump-map check, the first own check after the run, failed on it::

  bump map: VDD ... farthest point (944.7, 82.6) is 122.2 um from a bump
    (limit 55.9 um): FAIL
  bump map: VDD uncovered within x 875.7 to 944.7 um, y 0.0 to 178.2 um

``make bump-map`` wrote the map again from the new DEF (95 VDD and 90 VSS
bumps, farthest points 32.0 and 53.8 um), and the rerun reads it.

Stage reruns
------------

After ``git pull`` of the two fixes, ``make eco-top`` ran the ECO and the ECO
stream alone (35 s), and no stripe or top flow stage ran again. The rebuilt
``7_eco.def`` equals the working build's byte for byte, and the first run's
``6_final.def`` of the top equalled the working build's too.

Top, record run
---------------

::

  SIGNOFF OPEN clu_top: 28 passed; open: levels
  figures: synth_cells=15541 cell_area_um2=4278.4 power_mw=151.93
    setup_slack_ns=0.005036 hold_slack_ns=0.00811
    lines_percent=99.85 branches_percent=99.80 mutants_percent=93.33
  ir: VDD 0.762%, VSS 0.841% (at most 1.7%), 2,280 and 2,160 feed points
  drc: 0 markers, the deck on 342 of the die's 1,710 windows
  clocks: port skew 51.5 ps (at most 62.5 ps) at the slow corner

The only open check is levels, on the stripe's OPEN run. The top's mutant
check caught 28 of 30 and 19 of 20 control mutants. ``runs/signoff.csv`` holds
the stripe's figures from the make and the top's from this run.

Own checks
----------

From ``build/signoff/own_checks.txt`` of the clone. Load power and the
routed floorplan check ran inside the make; the make was stopped after the
bump-map check failed, and the rest ran by ``scripts/own_checks.sh`` on the
build with the record run's top::

  power-loads pass 2830 s          check-floorplan-routed pass 40 s
  check-bump-map FAIL 1 s          check-bump-map pass 1 s
  scan-sim-stripe pass 3 s         xcheck pass 0 s
  views-check pass 1072 s          flat-timing pass 2166 s
  scan-sim-top pass 7 s            top-ir pass 3 s
  static-drop pass 1 s

::

  flat func slow setup: WNS 3.57 ps      flat func fast hold: WNS 8.11 ps
  flat shift slow setup: WNS 4775.41 ps  flat shift fast hold: WNS 8.11 ps
  scan shift: all 16 chains pass, 60567 flops, 11422 shift cycles
  scan shift: all 8 chains pass, 13846 flops, 5257 shift cycles
  top ir: VSS worst drop on the partitions' pins: 0.362% (limit 1.70%)
  worst VDD: sign-off 1.37%, spread load 0.68%
  worst VSS: sign-off 1.49%, spread load 0.89%
  slow: port timing: 1908 port checks compared, largest difference -0.89 ps
  full load: 28.080 mW standard-cell power, memories 19.347 mW more (estimate)
  quarter load: 19.7% of full load; idle: 2.5% of full load
  flops behind a gate inferred in synthesis: 56618 (93.5%)
  SRAM enables high or unknown in the idle window: 0 ports of 34 macros

Before and after
----------------

=============================  ==================  ==================
figure                         r28                 r34
=============================  ==================  ==================
workload tile, at most         8,370               8,339
longest budget tile            8,870               8,424
stripe synthesized cells       42,791              56,172
stripe routed cell area        8,129.6 um2         10,899.0 um2
stripe die                     25,303 um2          30,470 um2
stripe die over content        1.940               1.927
stripe setup / hold            +47.9 / +10.6 ps    +55.1 / +4.2 ps
top synthesized cells          15,290              15,541
top setup / hold               +25.3 / +10.2 ps    +5.0 / +8.1 ps
top die                        870.5 x 165.5 um    944.7 x 178.2 um
stripe / top power             34.55 / 145.61 mW   36.01 / 151.93 mW
top drop VDD / VSS             1.03 / 1.54%        0.76 / 0.84%
stripe mutants                 no figure           23 of 30
top mutants                    no figure           28 of 30
=============================  ==================  ==================

Not run or not checked: the hand-off views (``make views``) of these
layouts; the reviewer's tiles A and B (design review V1, V2) on the RTL;
DRC outside the sampled windows. Load power ran on the ECO before its three
clock buffers.
