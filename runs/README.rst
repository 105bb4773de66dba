Runs
====

One row a run that decided something; the record beside it gives the cause
and the fix. Slacks are at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, setup uncertainty and 5% derates, and with ideal
clocks before the clock tree. Area is the standard-cell area without fill,
taps or macros.

====  ==========  =================  =======  ========  ========  ========  =====  ===========  ===================
run   level       stage reached      WNS ps   TNS ps    hold ps   overflow  DRC    area um2     record
====  ==========  =================  =======  ========  ========  ========  =====  ===========  ===================
r01   clu_stripe  synthesis          n/a      n/a       n/a       n/a       n/a    n/a          r01-first-synthesis
r02   clu_stripe  placement          0        0         +17.9     n/a       n/a    5,923.1      r02-stripe-placement
r03   clu_top     placement          -28.9    -105.5    +37.8     n/a       n/a    2,943.6      r03-top-placement
r04   clu_top     RTL simulation     n/a      n/a       n/a       n/a       n/a    n/a          r04-tile-cycles
r05   both        placement checks   n/a      n/a       n/a       n/a       n/a    n/a          r05-placed-checks
r06   clu_stripe  route, GDS         +92.6    0         +12.6     0 real    0      6,520        r06-stripe-backend
r07   clu_stripe  route, GDS         +77.4    0         +4.2      0 real    0      5,753.6      r07-rtl-freeze
r08   clu_stripe  whole sign-off     +83.5    0         +6.6      0         0      6,178.4      r08-stripe-signoff
r09   clu_stripe  power, drop        +79.7    0         +12.1     0 real    0      n/a          r09-stripe-ir-drop
r10   clu_stripe  whole sign-off     +79.7    0         +12.1     0         0      6,167.9      r10-stripe-final-signoff
r11   clu_top     route, GDS         +53.5    0         -4.4      0 real    0      n/a          r11-top-backend
r12   both        load power         n/a      n/a       n/a       n/a       n/a    n/a          r12-load-power
r13   clu_top     whole sign-off     +53.5    0         -4.4      0         719    4,180.0      r13-top-signoff
r14   clu_top     grid, drop         +31.8    0         +5.6      0         719    3,934.9      r14-top-grid
r15   both        make signoff       +31.8    0         +5.6      0         719    3,934.9      r15-make-signoff
r16   clu_stripe  route, GDS         +63.8    0         +9.1      0 real    0      6,205.5      r16-stripe-outline
r16   clu_top     route, GDS, ECO    +76.9    0         +6.7      0 real    n/a    n/a          r16-stripe-outline
r16b  clu_stripe  route, GDS         +68.1    0         +12.6     0 real    0      6,758.0      r16-stripe-outline
r16b  clu_top     route, GDS, ECO    +80.1    0         +5.5      0 real    n/a    n/a          r16-stripe-outline
r17   clu_top     grid, drop         +11.2    0         +10.2     0         839    4,046.9      r17-top-grid-pins
r18   both        hand-off views     n/a      n/a       n/a       n/a       n/a    n/a          r18-views
r19   both        mutants, coverage  n/a      n/a       n/a       n/a       n/a    n/a          r19-bench-mutants
r20   both        flat timing, ECO   +15.3    0         +10.3     n/a       0      n/a          r20-flat-modes
r21   both        RTL simulation     n/a      n/a       n/a       n/a       n/a    n/a          r21-tile-time
r22   both        make signoff       +14.1    0         +9.7      0         0      4,225.5      r22-make-signoff
r23   clu_stripe  placement          +25.8    0         n/a       n/a       n/a    n/a          r23-pair-test
r24   clu_stripe  placement          +60.7    0         +17.1     n/a       n/a    6,622.3      r24-merge-idfill
r25   both        flat, views        +14.2    0         +9.7      n/a       n/a    n/a          r25-flat-timing-views
r26   both        mutants            n/a      n/a       n/a       n/a       n/a    n/a          r26-mutant-tests
r27   both        route, GDS         +38.5    0         n/a       n/a       n/a    8,129.6      r27-new-freeze
r28   both        make signoff       +25.3    0         +10.2     n/a       0      4,381        r28-make-signoff
r29   both        drop, load power   n/a      n/a       n/a       n/a       n/a    n/a          r29-bump-map-rebuild
r30   both        RTL simulation     n/a      n/a       n/a       n/a       n/a    n/a          r30-budget-tiles-mutants
r31   clu_stripe  placement          +66.4    0         n/a       n/a       n/a    n/a          r31-id-fill
r32   clu_stripe  placement          +68.0    0         n/a       n/a       n/a    7,989.6      r32-pair-test
r33   clu_stripe  placement          -59.1    n/a       n/a       n/a       n/a    n/a          r33-seam-merge
r34   both        make signoff       +5.0     0         +4.2      n/a       0      10,899.0     r34-make-signoff
r35   clu_stripe  placement          +36.8    0         n/a       n/a       n/a    n/a          r35-id-fill-after-merge
r36   clu_stripe  placement          -24.6    n/a       n/a       n/a       n/a    n/a          r36-answer-path
r37   clu_stripe  placement          -4.7     n/a       n/a       n/a       n/a    9,817.3      r37-seam-start-buffers
r38   both        mutants            n/a      n/a       n/a       n/a       n/a    n/a          r38-mutant-tests
r39   both        RTL and gate sim   n/a      n/a       n/a       n/a       n/a    n/a          r39-reader-tiles
r40   clu_stripe  port rules         n/a      n/a       n/a       n/a       n/a    n/a          r40-stripe-port-bench
r41   clu_top     global route       +7.9     0         n/a       n/a       n/a    n/a          r41-union-rate
r42   clu_stripe  placement          +22.8    0         +15.3     n/a       n/a    10,142.1     r42-id-fill-labels
r43   clu_top     RTL simulation     n/a      n/a       n/a       n/a       n/a    n/a          r43-worst-case-table
r44   clu_stripe  stripe bench       n/a      n/a       n/a       n/a       n/a    n/a          r44-stripe-bench
r45   both        sign-off           +22.0    0         +8.9      n/a       0      n/a          r45-make-signoff
r46   clu_stripe  synthesis          n/a      n/a       n/a       n/a       n/a    n/a          r46-idfill-banks
r47   clu_stripe  RTL simulation     n/a      n/a       n/a       n/a       n/a    n/a          r47-early-hits
r48   clu_stripe  RTL simulation     n/a      n/a       n/a       n/a       n/a    n/a          r48-both-patches
r49   clu_stripe  route, GDS         +52.5    0         +10.9     108 grt   0      11,870.5     r49-new-freeze
r50   clu_stripe  whole sign-off     +57.9    0         +9.8      n/a       0      11,870.5     r50-make-signoff
r51   clu_stripe  mutants            n/a      n/a       n/a       n/a       n/a    n/a          r51-seam-port-tests
r52   both        make signoff       +23.9    0         +8.9      n/a       0      n/a          r52-make-signoff
r53   both        make signoff       +23.9    0         +8.9      n/a       0      n/a          r53-make-signoff
r54   clu_stripe  bench, mutants     n/a      n/a       n/a       n/a       n/a    n/a          r54-start-buffer-schedule
r55   both        make signoff       +23.9    0         +8.9      n/a       0      n/a          r55-make-signoff
r56   clu_top     RTL simulation     n/a      n/a       n/a       n/a       n/a    n/a          r56-conditions-probe
r57   both        make signoff       +27.2    0         +4.0      n/a       0      n/a          r57-make-signoff
====  ==========  =================  =======  ========  ========  ========  =====  ===========  ===================

Runs r02 and r03 used ``LANES`` = 2, before the lane count was set to 1.
The figures of r20 are flat timing of the top with its four stripes, its
hold at the fast corner.
``signoff.csv`` holds the figures of the last whole sign-off runs, r57.
