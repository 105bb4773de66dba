Two tiles within the conditions against the tile-time bound
===========================================================

Two probe tiles were run on the RTL of ``8d52cd1`` (RTL of the release 1.2
work, LANES = 1) to find how long a tile within the cycle budget's conditions
can take. The first misses the bound of 8,524 cycles by 749. The RTL, the
bench and the case files were not changed.

Tiles
-----

``runs/r56-conditions-probe.py`` builds both with the case generator's own
functions and checks them against the reference model.

* Tile A, 4,096 beats, CELL_SHIFT 4, origin 0, THRESH_SQ 100. Stripes 1 and 3
  hold 32 points in every even row of their west column (1,024 each). Stripes
  0 and 2 hold one point in every even row and two in every odd row of their
  east column, each beside one of the three newest points of an east list,
  so every seam job hits within its first pairs. Depth keeps every other pair
  apart, and the other beats are unbinned. The model counts one sweep in
  every stripe and 440 pairs in stripes 0 and 2.
* Tile B, 4,096 beats, CELL_SHIFT 6, THRESH_SQ 3,604 (0.88 of the cell side
  squared). Single points at the centres of stripe 2's cells, which never
  link, grow a block of 2,021 counted pairs, and a seven-cell chain sets
  seven sweeps. No seam link, and the other beats are unbinned.

The model finds both within the conditions that can be seen at the ports
(labels settle within eight sweeps, at most 2,048 pairs a stripe). A bank
conflict cannot be seen at the ports. Tile A's job order shares banks (the
model's shared-bank figure is 31 in stripes 0 and 2), and the lanes of both
tiles see two refused bank requests in PAIRS, as 14 of the 16 tiles of the
``budget`` run do.

Commands
--------

The bench was built in Verilator from the files of ``designs/clu_top.json``
and the kit's cell models, as in r43, and each tile ran alone as the single
tile of the ``cases`` run's bound-held file, with the point stream at full
rate and the result sink always ready::

   python3 runs/r56-conditions-probe.py --out build/probe
   build/probe/obj/bench +verilator+seed+1 +test=cases +cases=build/probe/tile_a +period_ns=1.25
   build/probe/obj/bench +verilator+seed+1 +test=cases +cases=build/probe/tile_b +period_ns=1.25

Results
-------

::

   tile 0 case 0: 4096 points, 9273 cycles, register 9273, sweeps 1, largest stripe pairs 5182,
     seam label pairs 190, budget conditions met, model estimate 6921
   ERROR MISS tile 0 case 0 took 9273 cycles, budget 8524

======  ===========  =====================================  =======  ==========
tile    TILE_CYCLES  phases (ingest, pairs, sweep, merge,   IDs      bound
                     ID fill, egress)
======  ===========  =====================================  =======  ==========
A       9,273        4,100, 3,175, 77, 338, 549, 1,034      match    749 over
B       8,083        4,100, 2,128, 461, 9, 351, 1,034       match    441 under
======  ===========  =====================================  =======  ==========

Tile A's pair test takes 3,175 cycles for 440 counted pairs. Each of its 95
seam jobs hits early, but, as the Pair test section states, the slot still
reads out the rest of the job's 32-point east stream, at an average round
trip of 25.9 cycles, and the lane waits on those streams with at most two
open. A variant with 443 pairs took 9,276 cycles, about one cycle a pair.
The bench's reference counts every pair of a linked job (5,182) rather than
the pairs up to each first hit.

The bound is therefore not met for every tile within the conditions. Tile A
is the largest figure known on the present RTL. The worst case by phase
(r43) had already shown that the budget's pair-test, merge and ID fill rows
are not bounds. Nothing was changed to meet it.
