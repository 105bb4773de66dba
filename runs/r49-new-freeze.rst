The freeze with both probe-tile fixes
=====================================

The patches of r46 (ID fill's cell queues by bank and rows left behind by
bank) and r47 (a start buffer with a pair in flight gives way) were applied to
``main`` at ``6d8ec8c``, and three changes of structure were made for timing.
The result is the freeze at ``7959b3e``. The stripe was then synthesized,
placed, routed and written to GDS in the working build, the stripe's outline
was derived again, and the top was built on it up to its ECO. The whole
sign-off of this freeze is r50.

Commands
--------

::

   git apply runs/r46-idfill-banks.patch
   git apply --include=rtl/stripe/stripe_lane.v runs/r47-early-hits.patch
   make stripe-shell
   make synth-stripe NUM_CORES=4
   make place-stripe NUM_CORES=8
   make grt-stripe NUM_CORES=8
   make gds-stripe NUM_CORES=8
   env -u CLU_SCAN_FREE signoff run signoff/clu_top.toml --only bench -j 3 --out build/signoff/f4_top_bench
   env -u CLU_SCAN_FREE signoff run signoff/clu_stripe.toml --only bench -j 3 --out build/signoff/f4_stripe_bench
   env -u CLU_SCAN_FREE signoff run signoff/clu_stripe.toml --only parasitics -j 4 --out build/signoff/clu_stripe
   make views-stripe gds-top eco-top NUM_CORES=8
   make bump-map check-bump-map

The specification part of r47's patch was applied hunk by hunk; the one hunk
that did not apply on top of r46's (the paragraph on the probe tiles) was
written again by hand. Placed paths were read with ``report_checks`` on the
placed database at the slow corner, with the scan flops, the clock gates,
the flow's uncertainty (38 ps) and the memories' derates in, and ideal clocks.

Phase lengths were traced on the final RTL as in r43, with
``tb/checks/phase_lengths.sv``, ``tb/checks/tile_trace.sv`` and
``runs/r43-lane-probe.sv`` bound into the bench, for the runs ``budget``,
``seams``, ``workload``, ``cases``, ``table`` and ``streams``; all six
printed BENCH PASS.

Timing, step by step
--------------------

=========================================  ===========  ===========  =========
RTL                                        synthesis    placed WNS   cells
                                           estimate ps  ps           (synth)
=========================================  ===========  ===========  =========
r46 and r47 patches (r48)                  -63          not placed   61,984
lowest marked row as a tree, per bank      +1           not placed   62,338
in-flight flags in registers               +8           -59.2        62,295
bank pins from per-bank selects            +12          -6.0         63,457
=========================================  ===========  ===========  =========

1. The synthesis estimate's worst path ran from ``u_idfill.row`` through the
   clear of the current row's mark, the choice of bank and a 64-row search
   to ``u_idfill.detour_row``. The search was written as a loop over the
   rows in order, and synthesis built it as a chain of 64 steps (about 600
   ps of and-or cells in a row). It is now a tree of six levels of pairs,
   and each bank's lowest row is searched beside the choice of bank. The new
   function was proven equal to the loop for all 2^64 masks with a SAT
   miter in Yosys; the same miter fails when the loop's valid bit is
   changed.
2. The lane's path from ``s2_tag`` through the three stage-tag compares of
   every start buffer, the choice of start buffer and the point mux into the
   differences (``s1_dy``) then had 1 ps of estimate. The in-flight flags
   are now registers, set from the next cycle's stage tags and the buffer's
   next tag. A bounded check of the lane against the plain r47 lane (Yosys
   miter, temporal induction from zero state) found no difference in the
   five cycles it reached before its 40-minute limit, and the induction did
   not close, so this is not a proof. All six bench runs give the same
   cycle count for every tile as the plain patches.
3. At placement the worst paths (-59.2 ps) ran from a point bank's read data
   through an ID fill walker's next slot and the crossbar's grant chains to
   the enable and address of another bank. On the freeze of ``d41c941`` the
   same path had +73.6 ps at placement. The walker logic sits south of the
   banks, about 60 um from bank 0, and the chains of ten walkers' writes and
   reads added 20 levels. Each bank's enable is now the OR of all requests
   for it, and its address and write ID come from the first request in the
   same order, so the pins no longer wait on the grants. The crossbar's
   outputs were proven equal to the earlier crossbar's (``LANES`` 1,
   ``PORTS`` 4) by temporal induction in Yosys; the proof fails when the
   seam server's term is left out of the enable.

At placement the worst path is now inside the lane's squares (``s3_sq``,
-6.0 ps, TNS -6.0 ps), ID fill's worst endpoint has +41.8 ps and the bank
pins +46 ps.

Layout in the working build
---------------------------

================================  ===============  ==================
figure                            freeze d41c941   freeze 7959b3e
================================  ===============  ==================
synthesized cells                 56,611           63,457
synthesized area, cells, um2      8,745            9,532
die, um                           213.732 x 142.56  220.266 x 146.88
placed cell area, um2             10,142           11,070
placed utilization                51.2%            51.1%
placed WNS, ideal clock           +22.8            -6.0
global route overflow left        189 tracks       108 tracks
clock slack after global route    +36.6            +43.1
routed cell area, um2             10,909 (r45)     11,871
routed setup / hold               n/a              +52.5 / +10.9
routing violations                0                0
================================  ===============  ==================

The die of 32,350 um2 (1.5:1) is 1.925 times the content predicted from
synthesis with the earlier freeze's ratio of routed to synthesized area
(1.247); the layout reads 1.927 and 53.6%. The top's die follows from the
stripe's abstract: 971.946 x 182.520 um. The bump map was written from that
die: 100 VDD and 95 VSS bumps, every feed point within 54.0 um of a bump
against 55.9 um.

Tile cycles on the freeze
-------------------------

Every run of the bench passes at both levels. Each tile held to the bound
now prints its margin. The ``budget`` run:

====  ===============================================  ======  ======
tile  content                                          cycles  margin
====  ===============================================  ======  ======
0     zigzag seams, eight sweeps, 2,025 pairs          8,366   158
3     zigzag seams, 2,047 pairs                        8,388   136
4     short lists                                      8,363   161
5     root queries                                     8,387   137
6     largest cell                                     8,370   154
7     cells along one stripe (stripe_cell)             8,363   161
8     deferred cells                                   8,175   349
9     long inner list                                  8,367   157
10    lone 682 by 3 job                                8,400   124
11    seam jobs at every row end                       8,483   41
12    tile A (V1)                                      8,335   189
13    tile B (V2)                                      7,899   625
14    flagged 1,024-point cell (V3)                    6,448   2,076
16    ID fill in one bank at a time (probe)            8,506   18
17    160 early hits (probe)                           5,680   2,844
18    45 by 45 job in the last row (probe)             8,445   79
19    early hits beside a 42 by 43 job (probe)         8,375   149
====  ===============================================  ======  ======

Tiles 1, 2 and 15 are short tiles (under 2,100 cycles). The phase trace of
tile 16 gives IDFILL 682 cycles (1,837 on the freeze of ``d41c941``), its
walks ending 677 cycles after the merge. The workload tiles take at most 8,323 cycles.

Not run here: gate-level simulation, coverage, mutants, equivalence and the
whole sign-off, which r50 runs on a clean clone.
