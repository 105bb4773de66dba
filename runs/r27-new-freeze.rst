New freeze and outline
======================

The RTL freeze of commit ``4991a49`` merges the pair-test changes of r23
(start buffers, seam streams in flight, the scheduler's row change), the
merge and ID fill changes of r24 and the root-gate change of r25. Its first
layouts were made in a scratch build of the merged branch before the
freeze commit, with the same RTL, and the stripe's die was derived from the
first routed stripe.

Stripe
------

The locked outline goal is now die area over cell and macro area between
1.89 and 1.96. A first trial on r22's die of 22,950 um2 (sized from r22's
content) placed 7,654 um2 of cells and 56.95% before routing. Routing adds
about 8% of cell area (r22), so the die was set to 25,300 um2, the middle of
the band (1.925) for about 8,270 um2 of routed cells and 4,916 um2 of
macros.

==================================  ==========  ==============  ==============
figure                              r22         trial, lanes    trial, freeze
                                                and merge       4991a49
==================================  ==========  ==============  ==============
synthesized stripe cells            36,042      42,001          42,799
registers                           9,116       10,678          10,684
die (um)                            179.172 x   194.832 x       194.832 x
                                    119.340     129.870         129.870
die area (um2)                      21,382      25,303          25,303
routed cell area (um2)              7,009       8,157           8,130
die over cells and macros           1.793       1.936           1.940
utilization, routed                 58.0%       53.7%           53.6%
flow's final setup slack (ps)       n/a         +53.4           +38.5
==================================  ==========  ==============  ==============

The routed figures are from ``check_floorplan.tcl`` on the routed DEF
(``make check-floorplan-routed``) and from summing the masters of that DEF
without fill, decap and taps. Sign-off's own ``die_per_content`` on the freeze
is in r28. The planned stripe size was about 36,000 cells at one lane; the
start buffers, their two walkers and the eight-tag scheduler added about
4,700 cells (r23), within the 48,000-cell ceiling.

The floorplan check held utilization to 54% +- 4%, so r22's 58.0% passed. It
now holds the routed layout to 54% +- 1% and only reports the figure at
placement, where tree, repair and hold buffers are still to come. With the
narrow band, and before placement was exempted, it failed on both of r22's
layouts::

  3_place:  FAIL utilization 0.555 is outside 0.54 +- 0.01
  6_final:  FAIL utilization 0.580 is outside 0.54 +- 0.01

Top
---

The top's outline follows the stripe's LEF: the channel between stripes is
10.224 um at a pitch of 205.056 um, both table gaps stay 11.792 um, and the
die grows from 806.436 x 154.980 um to 870.480 x 165.510 um. The M7 load
straps are placed again at the middle of each stripe's supply pins, which
the grid script reads from the new abstract. On the trial layout with the
lane and merge changes, the flow's final report missed setup by 7.8 ps from
``s_axis_tvalid`` to a root-gate register, which r25's root-gate change
fixed (+6.8 ps in the flow, +20.8 ps setup and +5.9 ps hold in sign-off's
``slack`` on the trial top).

Not checked here
----------------

The trial layouts had no whole sign-off run. Both pictures and the sign-off
figures are from r28.
