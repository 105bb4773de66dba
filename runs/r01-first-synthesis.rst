First synthesis and the lane count
==================================

The stripe was synthesized at the slow corner with LVT and RVT cells, kept
registers and inferred clock gates (``make synth-stripe`` with ``LANES`` set on
the command line). The merge unit was still a port list in the first round, so
the second round is the one that counts.

=====  ======================  ======================  =====================
LANES  first round, cells      second round, cells     second round, flops
=====  ======================  ======================  =====================
1      27,773                  30,638                  7,865
2      30,868                  32,543                  8,242
3      33,879                  37,480                  9,405
=====  ======================  ======================  =====================

Every setting is over the 24,000-cell estimate, and one lane is the nearest in
both rounds, so ``LANES`` is 1. The stripe is large because of its flops: the
occupancy map (1,024), the pair scheduler's row window and link masks (about
1,500), the sweep's three-row window and pipeline (about 1,400), the port
registers at every pin (about 1,700) and each lane's point buffer and
squarer pipeline (about 700). Nothing was cut or padded to approach the
estimate.

The first round gated only 77.7% of the flops, because the occupancy rows and
the pair scheduler's masks were written bit by bit. With one enable per
occupancy row and shared enables on the masks the second round gates 7,523 of
8,242 flops (91.3%).

A consequence is recorded in the tile-time record: the budget's 7,500 cycles
were planned for two lanes, and one lane makes the pair test twice as long.
