Bump map, stage stamps and the own checks of make signoff
=========================================================

Both levels were rebuilt from commit ``c9939d8`` (RTL frozen at
``4991a49``) into an empty build folder with the Makefile's targets, and the
layout is r28's: the routed stripe's ``6_final.def`` has the same SHA-256
(546dfcdd...) and the stripe's sign-off power is again 34.553 mW. No whole
sign-off run was made. The sign-off figures below come from
``signoff run ... --only parasitics,power,ir``, each level into its own
folder.

Bump map
--------

``scripts/bump_sources.py`` placed bumps up to a die width of 806.436 um,
r22's, in three rows at y = 25, 75 and 125 um. The die has been 870.480 x
165.510 um since r27, so the M9 groups at VDD 825 um and VSS 800 and 850 um
had no bump, and the north 40 um of the die lay beyond every row. The new
generator reads the die and the M9 straps of each rail from the routed DEF,
puts a column of bumps on every strap group and four rows over the straps'
height, and writes the feed points into ``signoff/clu_top.toml``, from which
the sign-off's drop analysis and ``make top-ir`` both take them.

``make check-bump-map`` fails where a point of the die lies farther than
55.9 um from every bump of a rail, or a feed point misses its rail's M9
straps. Because the rails' columns alternate, one rail's outer column
stands a full pitch in from a side edge, and 55.9 um is the pitch and half
the pitch, added as a right angle. On r28's map::

  bump map: VDD 48 bumps, 1152 feed points over the die 870.480 x 165.510 um;
    farthest point (870.5, 165.5) is 103.7 um from a bump (limit 55.9 um): FAIL
  bump map: VSS 45 bumps, 1080 feed points over the die 870.480 x 165.510 um;
    farthest point (870.5, 165.5) is 127.1 um from a bump (limit 55.9 um): FAIL

On the new one::

  bump map: VDD 68 bumps, 1632 feed points ...; farthest point (870.5, 82.8)
    is 51.7 um from a bump (limit 55.9 um): pass
  bump map: VSS 68 bumps, 1632 feed points ...; farthest point (0.0, 82.8)
    is 55.7 um from a bump (limit 55.9 um): pass

``make check-bump-map-cases`` holds the check to fail on r28's map, on feed
points between the straps and on a missing DEF.

Stage stamps
------------

A stage depended on its stamp and, by date, on the stage before it, so a
file rewritten with the same content ran the next stage again. With the old
Makefile, after ``touch build/clu_stripe/1_synth.v`` and both stamps held
old::

  Makefile:69: update target 'build/clu_stripe/2_floorplan.odb' due to:
    build/clu_stripe/1_synth.v

Two makes that evaluate one stamp together also wrote the same temporary
file, ``STAMP.new``, and the stamp kept lines of both. Two runs of
``scripts/signature.sh`` started together on the floorplan stamp left it
different from its inputs' signature in 20 of 20 trials, and such a stamp
runs its stage again at the next make. Each stage now depends on its stamp
alone and takes the stage before it order-only, every run of the stamp
script writes a temporary file of its own (0 of 20 trials differ), and the
shell no longer expands the cell patterns among a stamp's words. The
partition's GDS and the top's route, GDS and ECO steps, which had no stamp,
got one.

The rebuild of r28 was not reproduced. Here ``make gds-stripe``, the
stripe's sign-off runs above, ``make views-stripe gds-top eco-top`` and
``make check-floorplan-routed`` left every stripe stamp as the first build
wrote it, and the routed floorplan check ran no stage. The whole sign-off
runs of r28 lie between the first build and that check. Their checks were
run here on the stripe in parts (lock, design, bench, size, structure,
crossings, placement, macros, grid, routing, antenna, goals, equiv, rtl,
lvs, parasitics, power, ir, corners, slack and electrical, and 20 minutes
of gatesim and drc before they were stopped), and no file of the project or
of the build outside the sign-off folders changed. Coverage, mutants,
clocks, sdc, constrained, exceptions and record were not run, nor any check
of the top but parasitics, power and ir, so the input that changed in r28
is not known. A hand make started while ``make signoff``
evaluated the same stamps would give the second fault above. With the new
rules, on the same build:

=============================================  ===========================
sequence                                       stages run
=============================================  ===========================
the targets of make signoff, first time        stripe GDS, top route, top
                                               GDS, ECO and ECO GDS once
                                               (new stamps); stripe views
                                               (new SPEF)
the same, again                                none
after touching 1_synth.v, 2_floorplan.odb and  none
6_final.odb of the stripe, its SDC, the top's
6_final.def and 7_eco.def, top_eco.tcl
a comment added to top_eco.tcl                 ECO only; its DEF came out
                                               equal, so not the ECO GDS
=============================================  ===========================

The rebuilt top's ``6_final.def``, ``7_eco.def`` and ``7_eco.v`` are equal
to the first build's. The views ran again because the sign-off's SPEF
carries its date; their files came out equal, so the top's synthesis did
not run.

Own checks in make signoff
--------------------------

In r28 load power, the top's drop with spread load and the static drop
ran one after another after both whole sign-off runs and five other checks,
and were still running when the record was written. Timed once each on
this build:

=====================  ==========  ===================================
check                  wall time   waits on
=====================  ==========  ===================================
load power             36 min      the routed netlists only
top drop, spread load  2 s         the top's and the stripe's sign-off
                                   power, the bump map
static drop            2 s         both sign-off drops, the spread drop
=====================  ==========  ===================================

Load power ran at one simulator thread: 34 s for the whole workload run, 24
min for the three window simulations side by side and 11 min for their
three power runs, on a machine loaded to about 14 of 15 cores. It now
starts when the top's ECO is done and runs beside the top's whole sign-off
(45 to 50 minutes), and the two drop checks follow that run. Each own check
writes its result and time into ``build/signoff/own_checks.txt``, and a
check whose input check did not pass is recorded as not run and fails the
target.

Figures, all at full load unless scaled, and estimates since they rest on
the SRAM figures:

=====================================  ===================  ===================
figure                                 r28 (old map)        r29 (new map)
=====================================  ===================  ===================
top drop, sign-off, VDD / VSS          1.03% / 1.54%        0.932% / 1.017%
top drop, spread load, VDD / VSS       not run              0.413% / 0.437%
  (top's own instances; stripe pins)                         0.358% / 0.274%
static drop through both levels, 1.25  not run              1.64% / 1.89%
  times full load, VDD / VSS                                (limit 3.0%)
standard-cell power, full load         not run              21.919 mW
quarter load / full                    not run              20.0% (40% or less)
idle / full                            not run              2.6% (15% or less)
flops behind inferred clock gates      not run              92.8% (90% or more)
SRAM enabled in an idle cycle          not run              none
=====================================  ===================  ===================

In the top's ``--only`` run the stripes added no power (its note lists
``clu_stripe`` among the macros that have only Liberty and ``macro_mw``
power), which gave 0.329% and 0.429%. The r29 figures therefore come from a
second run on a configuration in the build folder that includes
``signoff/clu_top.toml`` and sets ``macro_mw.clu_stripe`` to the stripe's
34.553 mW (top power 145.61 mW, as in r28's whole run). ``make static-drop``
read that run through ``SIGNOFF_OUT``. The worst VDD point is now in
``u_stripe0`` and the worst VSS point in ``u_stripe3`` at 771 um, inside
the bump columns::

  ir drop/VDD 0.93186 % (at most 1.7), 6.52 mV at u_stripe0 (156.168, 103.188)
  ir drop/VSS 1.0174 % (at most 1.7), 7.12 mV at u_stripe3 (771.336, 102.804)
  worst VDD: sign-off 1.64%, spread load 0.93%
  worst VSS: sign-off 1.89%, spread load 0.96%
  static drop: PASS

Not run
-------

No whole sign-off run, and so no ``make signoff``: the new order of the own
checks has not run end to end, and load power beside a whole top run was
not timed. The routed floorplan check, flat timing, scan shift, the
four-state check and the views check were not run again. A ``make -n
signoff`` used to read the new recipe started the recipe itself, because
its lines call make; it began a whole stripe sign-off run, which stopped at
once on a closed output and emptied ``build/signoff/clu_stripe``, and the
stripe's ``--only`` run was made again.
