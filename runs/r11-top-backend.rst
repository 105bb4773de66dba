Clock tree, routing and floorplan of the top
============================================

The top was taken through its clock tree, routing and GDS with the stripe's
routed views, first with the tables as planned and then in two other places.

====  =============  ==========  ========  ==============================================
run   stage          setup ps    hold ps   cause and fix
====  =============  ==========  ========  ==============================================
2     cts            -169.6      -251.7    placed stripe views give the stripe clock pin
                                           2,363 fF and no insertion delay; the tree ran
                                           892 to 1,083 ps deep; views from the stripe's
                                           tree used instead
5     global route   n/a         n/a       tables turned R270 as planned: 534 table pins
                                           without access (DRT-0073); nine shifts onto
                                           the track grid changed nothing
7     route          n/a         n/a       tables upright at the centre; 4,224 V6 cut
                                           spacing markers where top M6 straps filled
                                           the stripes' open M6 bands; straps now stop
                                           under the stripes
13    route, GDS     -117.5      +0.4      die 735 x 214 um (+39%): setup misses only on
                                           the rst_n pin-to-pin paths, which led to the
                                           registered stream ports (commit 39121af)
====  =============  ==========  ========  ==============================================

The lite multicycle path was silently dropped because the scan swap
recreates every flop under its old name; the swap hook now reads the
constraints again.

The tables then moved upright to the die's west end, beside stripe 0, pins
east, with a 15 um routing gap east of each (design review R20).

====  =============  ==========  ========  ==============================================
run   stage          setup ps    hold ps   cause and fix
====  =============  ==========  ========  ==============================================
1     place          -142.7      n/a       eqtab answer register fenced 570 um away under
                                           stripe 3; no longer fenced
2     route          +85.7       n/a       flow drop 13.7% in rows above the tables fed
                                           only by M5; rows removed, M6 straps over the
                                           tables
3     route          +7.4        n/a       port skew 68.8 ps on a chain tail behind a
                                           synthesized gate; such registers re-hung on a
                                           tap near the mean arrival
6     route, GDS     +45.1       -4.4      die 792.6 x 152.3 um, no router violation;
                                           the hold miss is one scan hop into the
                                           register interface at the fast corner in the
                                           test modes
====  =============  ==========  ========  ==============================================

Sign-off on run 6 with ``--only slack,electrical,clocks,routing``: setup
+53.5 ps at SS, functional hold +2.0 ps at FF, port skew 18.8 ps, clock-pin
slew 35.6 ps at TT, no open, short or rule violation, and one hold miss of
-4.4 ps in shift and capture at FF (``u_clocks.div_q`` to
``u_regs.rdata_q[8]/SI``). No ECO stage was written for it.
