Whole sign-off with the seam port tests, stopped in flat timing
===============================================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=6 SIGNOFF_JOBS=10
POWER_SIM_THREADS=3 FLAT_JOBS=3`` on a clean clone of commit ``cf3ce03``
(RTL freeze ``7959b3e``), started at 18:26 and ended at 20:10. Before it the
stale build folders of earlier sessions were removed. r50's folder had taken
20 GB, of which 4.2 GB was the top's stopped first run, so a full build is
about 16 GB; 111 GB were free at the start.

Both levels ran to their verdicts:

::

   SIGNOFF OPEN clu_stripe (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN clu_top (not signed off): 28 passed; open: levels

The stripe's draw caught 25 of 30 and 17 of 20, as in r51. The top's draw
caught 27 of 30 and 19 of 20. Every own check passed except flat timing:

::

   flat-timing FAIL 867 s, from 19:56:18
   Out of memory: Killed process 21123 (sta) total-vm:8812680kB, anon-rss:8481124kB

Three flat sessions of six threads ran beside load power's simulations and a
CI run in another clone, and the kernel killed the shift session at the slow
corner after it had read the design (status 137). The other five sessions
passed (func setup +23.9 ps slow, hold +9.6 ps fast; shift and capture hold
+8.9 ps fast). The run is not taken. It was repeated from the start as r53,
with two flat sessions at a time and no other work on the machine, on commit
``a1b27a0``, which adds the r51 record and drops the stripe's coverage
exclusion of the seam server's resume start (the served-lists tile reaches
it, and coverage passes without it).
