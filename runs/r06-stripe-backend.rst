Clock tree and routing of the stripe
====================================

The stripe (``LANES`` = 1) was taken from its placed database through the
clock tree, global and detailed routing and the GDS merge, ten times, on
eight threads. The whole chain from placement takes about 1.5 minutes.

====  =====  ========  =======  =====================  ==========================================
run   stage  setup ps  hold ps  overflow / DRC         cause and fix
====  =====  ========  =======  =====================  ==========================================
1     cts    +43.8     +10.0    n/a                    8 of 11 memory clock pins found, because the
                                                       register files' write clock is no register
                                                       clock in Liberty; memories on a far leaf
                                                       came 77 ps late with 165 ps slew. Pins now
                                                       found by ``is_clock``, each memory on a
                                                       buffer of its own.
3-4   cts    +36.6     +10.0    n/a                    that buffer one level above the nearest
                                                       leaf still clocked the memories 25 to 40 ps
                                                       late; two levels above they are 5 to 29 ps
                                                       early and hold buffers fell from 2,430 to
                                                       1,832
5     grt    n/a       n/a      stopped                1,447 memory pins without access (DRT-0073):
                                                       the macros were moved by ``setLocation`` off
                                                       the M4 tracks; now ``place_macro``
6     grt    +32.8     +10.1    51 edges, 0 real       fit to route
7     route  +48.9     +8.8     4 M4 spacing           stacked macros too close; three M4 pitches
                                                       between them now
8     final  +66.4     +6.9     0                      sign-off hold +1.3 ps on input ports, whose
                                                       reference register differs by about 9 ps
                                                       between the flow and sign-off; hold margin
                                                       raised from 10 to 15 ps
9     final  +45.3     +13.8    0                      a flop 33 um from the rest of its leaf gave
                                                       64.7 ps clock-pin slew at typical; leaf
                                                       clusters bounded to 20 um
10    final  +78.8     +13.0    241 edges, 0 real, 0   the build on which sign-off ran
====  =====  ========  =======  =====================  ==========================================

"Edges" are global-route edges over the adjusted capacity; none was over
its real track count. The hold margin of the first runs was written as 0.02,
which the flow read as 0.02 ps because the constraints are in ps.

Run 10: die 175.3 x 117.5 um, utilization 57.3%, 6,520 um2 of standard
cells, 3,465 hold buffers (about 8% of the cells, mostly on memory and
scan-chain inputs), 388,823 um of signal wire.

Sign-off on run 10 (``--only slack,electrical,clocks,routing``, 9 min 53 s)::

  FAIL  routing      6 of 7 items passed   (only the stale pending row)
  FAIL  electrical  13 of 14 items passed  (only the stale pending row)
  FAIL  slack       36 of 37 items passed  (only the stale pending row)
  FAIL  clocks      10 of 11 items passed  (only the stale pending row)
  figures: setup_slack_ns=0.092554 hold_slack_ns=0.012625

Setup is +92.6 ps at SS (TT +234.6, FF +295.7) and +3.63 ns in shift; hold
is +12.6 ps at FF (TT +26.0, SS +44.4). Clock latency is 253 ps at SS, skew
33 ps, port skew 13.8 ps and clock-pin slew 25 ps at typical. The four
pending rows were removed afterwards.

Not run on this layout: DRC, LVS, grid, antenna, placement, macros, power and
IR drop.
