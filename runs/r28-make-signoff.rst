Make signoff on the new freeze
==============================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit ``626ee0e`` (RTL frozen at ``4991a49``) with an empty build
folder. A first attempt on ``4991a49`` was stopped after the stripe's
``design`` check failed on the bench checks of r26, which bind into the
design; ``626ee0e`` removes them. ``runs/signoff.csv`` is this run's record.

Stripe
------

::

  SIGNOFF OPEN clu_stripe: 24 passed; open: bench, coverage, mutants, gatesim
  figures: synth_cells=42791 die_area_um2=25303 core_area_um2=24606
    cell_area_um2=8129.6 die_per_content=1.9396 die_aspect=1.5002
    power_mw=34.553 setup_slack_ns=0.047939 hold_slack_ns=0.01057
  ir: VDD 0.384%, VSS 0.495% (at most 0.7%)
  drc: 0 markers, the deck on 52 of the die's 260 windows

Every layout, deck, timing, logic, power, drop and goal check passes,
``die_per_content`` included. The four open checks rest on the bench run
``budget``, which gives the model's IDs in every tile but holds four tiles
over 8,524 cycles::

  FIGURE zigzag_full_tile_cycles 8650
  ERROR MISS tile 3 case 2 took 8726 cycles, budget 8524
  FIGURE short_list_tile_cycles 8444
  FIGURE root_query_tile_cycles 8774
  FIGURE largest_cell_tile_cycles 8870

Top
---

::

  SIGNOFF OPEN clu_top: 24 passed; open: bench, coverage, mutants, gatesim,
    levels
  figures: synth_cells=15290 cell_area_um2=4381 power_mw=145.61
    setup_slack_ns=0.025294 hold_slack_ns=0.010152
  ir: VDD 1.03%, VSS 1.54% (at most 1.7%)
  drc: 0 markers, the deck on 300 of the die's 1,496 windows

The open checks rest on the same bench run, and levels on the stripe's OPEN
run. The goal on the workload's tile time passes (8,370 cycles).

Before and after
----------------

=============================  ==================  ==================
figure                         r22                 r28
=============================  ==================  ==================
workload tile, at most         8,388               8,370
zigzag seam tile (bench's)     10,632              8,650
stripe synthesized cells       36,042              42,791
stripe routed cell area        7,008.6 um2         8,129.6 um2
stripe die                     21,382 um2          25,303 um2
stripe die over content        1.793               1.940
stripe setup / hold            +67.2 / +10.5 ps    +47.9 / +10.6 ps
top synthesized cells          15,078              15,290
top setup / hold               +14.1 / +9.7 ps     +25.3 / +10.2 ps
top drop (sign-off)            1.15%               1.54%
top power                      144.3 mW            145.6 mW
=============================  ==================  ==================

Own checks
----------

::

  flat timing   func slow: setup +25.29 ps, hold +27.83 ps; func fast:
                setup +301.75, hold +10.15 ps; shift and capture pass at
                both corners (setup +4,705.69 / +5,341.24, hold +27.83 /
                +10.15 ps)
  scan shift    clu_stripe: all 8 chains pass, 10,684 flops, 4,072 shift
                cycles; clu_top: all 16 chains pass, 47,919 flops, 9,049
                shift cycles
  xcheck        no unknown control output in 634 samples over 649 cycles

Load power, the top's drop with spread load and the static drop through both
levels were still running when this record was written (load power had
finished its full and quarter windows), so they have no r28 figure; r22's
figures on the earlier layout stand in the README. The timing model check
was run by hand on this run's views and extraction, into a folder of its
own, with the same commands as ``make views-check``::

  fast:    1844 port checks, largest difference -0.36 ps (tolerance 8 ps): PASS
  typical: 1844 port checks, largest difference -0.45 ps: PASS
  slow:    1844 port checks, largest difference -0.77 ps: PASS

The routed floorplan check stopped at a database call that its Tcl interface
lacks (``odb::dbWire_getShapes``), so it failed without a verdict. The fix
(commit after ``626ee0e``) reads the signal layers from the DEF and leaves
the M6 blockages and scan chains to the placed check; run by hand on this
run's routed stripe it passes at 53.6%, and on r22's it fails at 58.0%.

The check's make target also made the stripe's layout stages run again from
the floorplan, because the floorplan stage's input signature had changed
since the first build of this run; which input changed was not found. The
rebuilt ``6_final.def`` has the same SHA-256 as the one the stripe's
sign-off read (546dfcdd...), and the GDS was not rebuilt, so the sign-off
stands for the rebuilt files.

The release runs (``signoff run --release``) were not made, since neither
level says SIGNOFF PASS.
