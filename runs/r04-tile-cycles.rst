Tile time of the workload
=========================

The workload run plays four back-to-back 4,096-point tiles from
``tests/cases/workload.hex``, which meet the budget's conditions (eight
sweeps or fewer, at most 2,048 boundary pairs in every stripe, 1,866 to 2,046
in the worst stripe). The phase times below come from a scratch copy of a
unit bench that prints the sequencer's phase changes; the tile times agree
with the workload run of the testbench and with TILE_CYCLES.

=======  =======  ==========  ==========  ==========
phase    budget   RTL A (2)   RTL B (2)   RTL B (1)
=======  =======  ==========  ==========  ==========
ingest   4,096    4,100       4,100       4,100
pairs    1,064    2,101-2,259 1,720-1,744 see text
sweeps   518      397         397         397
merge    64+      30-57       30-57       30-57
ID fill  576      620-689     620-689     620-689
egress   1,034    1,033       1,033       1,033
tile     7,290    8,441       7,900-7,997 9,561-9,565
=======  =======  ==========  ==========  ==========

RTL A is the first integrated design and RTL B the one of the first RTL commit
(b7c7487); the figure in brackets is ``LANES``. Between them the pair
scheduler dispatched jobs without waiting for every lane at each row.

With one lane, RTL B's pair phase took 3,377 to 3,469 cycles and the tile
9,627 to 9,712. Commit e1c601c (RTL C) gives each lane two inner chunk
buffers and two walkers, fetches the next job's first chunk while the
current outer walk ends, and drops the remaining row barrier. The pair phase
then takes 2,836 to 2,927 cycles with one lane (1,469 to 1,520 with two) and
the tile 9,059 to 9,170 (7,658 to 7,763 with two). What is left at one lane
is about 250 pairs issued after a hit and thrown away, about 340 cycles of
waiting for the next inner chunk behind short outer lists, about 120 cycles
of outer-walk restarts and about 100 idle cycles.

The pair test is the miss. A cell-pair job costs its pairs plus a start-up of
several cycles (inner fill and outer list restart), and the workload has
several hundred jobs a stripe. With one lane every pair is tested in turn, so
the phase roughly doubles. ID fill is 50 to 110 cycles over its row, because
each point needs a bank read and a write and the eight walkers keep the four
banks about 80% busy.

The zigzag seam tile (381 seam label pairs) takes 6,541 cycles against the
model's 2,640: the merge phase costs about 5 cycles a pair and the ID fill's
root queries about 15 cycles each, one at a time per stripe. Two touching
45-point cells (2,025 pairs in one cell pair) take 8,147 cycles with either
lane count, because one lane walks one cell pair.
