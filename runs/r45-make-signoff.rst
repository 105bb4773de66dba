Make signoff on the freeze at d41c941
=====================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=6 SIGNOFF_JOBS=10
POWER_SIM_THREADS=3 FLAT_JOBS=3`` ran in a fresh clone of commit
``1eb2757`` with an empty build folder, from 06:55 to 08:23 (88 min). After
the stripe's sign-off run and before the top's flow started, ``git pull``
brought in ``fc03111``, which gives the ECO's hold cells to the registers of
the point stream's inputs and the result ready; every other commit between
them changes documents only. Both levels were built from RTL to GDS in the
clone, and the make exited 0.

The RTL is the freeze of ``d41c941``. The stripe's sign-off bench is its own
bench (r44), and the ``budget`` run holds the four probe tiles of r43.

Verdicts
--------

::

  SIGNOFF OPEN clu_stripe: 24 passed; open: bench, coverage, mutants, gatesim
  SIGNOFF OPEN clu_top: 24 passed; open: bench, coverage, mutants, gatesim, levels

Every open check rests on one cause: the ``budget`` run misses the bound on
two tiles within the conditions, on the RTL and on both netlists at both
levels::

  ERROR MISS tile 16 case 0 took 9661 cycles, budget 8524
  ERROR MISS tile 19 case 3 took 8638 cycles, budget 8524

With a run failing, coverage gives no figure and the mutant check draws
nothing. The top's levels check rests on the stripe's OPEN run. Every other
tile of the bench meets 8,524 cycles: tile A 8,344, tile B 7,899, the
longest budget tile 8,445 (a 45 by 45 job in the last row), the workload
tiles 8,340 at most.

Figures
-------

::

  clu_stripe: synth_cells=56603 die_area_um2=30470 cell_area_um2=10909
    die_per_content=1.9255 die_aspect=1.4992 utilisation 53.75%
    setup_slack_ns=0.061571 hold_slack_ns=0.012808 power_mw=36.28
    ir: 0.468% (at most 0.7%)   drc: 0 markers
  clu_top: synth_cells=24340 cell_area_um2=6093.2 power_mw=153.19
    setup_slack_ns=0.022038 hold_slack_ns=0.008912
    ir: VDD 0.768%, VSS 0.847% (at most 1.7%)   drc: 0 markers
    port skew 25.2 ps at the slow corner (at most 62.5), clock slew 57.9 ps at TT (at most 60)

The stripe's worst setup path is in the lane's squarer
(``s2_hl`` to ``s3_sq``), its worst hold a scan hop from ID fill into the pair
scheduler. The top's worst setup path is in ingress (``beat_point`` to
``offset_dy``), its worst hold the point input ``s_axis_tdata[1]`` into its
input register at the fast corner, 9.3 ps. ``m_axis_tready`` loads one
register and the ECO inserts no clock buffer.

Own checks
----------

From ``build/signoff/own_checks.txt``; all passed::

  check-floorplan-routed pass 40 s    check-bump-map pass 3 s
  scan-sim-stripe pass 17 s           scan-sim-top pass 38 s
  xcheck pass 0 s                     views pass 21 s
  views-check pass 1080 s             flat-timing pass 575 s
  top-ir pass 2 s                     static-drop pass 1 s
  power-loads pass 2782 s

::

  flat func slow setup: WNS 22.04 ps      flat func fast hold: WNS 9.29 ps
  flat shift fast hold: WNS 8.91 ps       flat capture fast hold: WNS 8.91 ps
  scan shift: all 8 chains pass, 13846 flops, 5257 shift cycles
  scan shift: all 16 chains pass, 62360 flops, 11758 shift cycles
  slow: largest difference -1.00 ps at spn_pair_b[7] setup (tolerance 8 ps)
  typical: largest difference -0.52 ps; fast: largest difference -0.56 ps
  full load: 28.988 mW standard-cell power, memories 19.345 mW more (estimate)
  quarter load: 20.1% of full load; idle: 2.9% of full load
  flops behind a gate inferred in synthesis: 58479 (93.8%)
  SRAM enables high or unknown in the idle window: 0 ports of 34 macros
  top ir: VDD 0.206% / VSS 0.364% at the partitions' pins (spread load)
  worst VDD: sign-off 1.55%, spread load 0.84%
  worst VSS: sign-off 1.61%, spread load 1.01%

Load power ran on the final ECO. ``make views`` wrote the hand-off views of
these layouts into ``build/handoff``, and views-check compared the stripe's
model at all three corners.

Before and after
----------------

=============================  ==================  ==================
figure                         r34                 r45
=============================  ==================  ==================
longest tile within the        8,424               9,661 (probe tile
conditions                                         16, missed)
tile A (V1)                    8,867 (r39)         8,344
workload tile, at most         8,339               8,340
stripe synthesized cells       56,172              56,603
top synthesized cells          15,541              24,340
stripe setup / hold            +55.1 / +4.2 ps     +61.6 / +12.8 ps
top setup / hold               +5.0 / +8.1 ps      +22.0 / +8.9 ps
flat func setup / hold         +3.6 / +8.1 ps      +22.0 / +9.3 ps
top port skew                  51.5 ps             25.2 ps
stripe / top power             36.01 / 151.93 mW   36.28 / 153.19 mW
top drop VDD / VSS             0.76 / 0.84%        0.77 / 0.85%
ECO clock buffers              3                   0
=============================  ==================  ==================

Not run or not checked: release runs (both levels are OPEN); coverage,
mutants and gate-level results of the runs other than ``budget`` beyond
their pass lines; DRC outside the sampled windows.
