The stripe at RTL freeze
========================

The RTL was frozen at commit e1c601c, with ``LANES`` = 1. ``make NUM_CORES=8
route-stripe gds-stripe views-stripe picture-stripe`` rebuilt the stripe
from synthesis to GDS and views in 1 min 52 s.

====================================  ======================
figure                                value
====================================  ======================
synthesized cells                     31,910
placed cells (taps and fill aside)    34,627
scan flops                            8,026
cell area, placed                     5,753.6 um2
macro area                            4,915.7 um2
core                                  171.774 x 114.480 um
utilization, placed                   54.83%
utilization, routed                   57%
setup WNS, routed (flow)              +77.4 ps
hold WNS, routed (flow)               +4.2 ps
====================================  ======================

The outline that 54% utilization gives at 1.5:1 for the frozen RTL is the
core above, 171.8 x 114.5 um (19,665 um2), against the plan's first
150 x 100 um. The stripe holds 33% more cells than its estimate.
