Power at full, quarter and idle load
====================================

``make power-loads`` simulated the workload run's three windows on the
routed top of r11 run 13 (tables at the centre) with the routed stripe of
r07, and timed their power at the typical corner (TT, 0.7 V, 25 C) with the
extracted parasitics. Standard-cell power, memories apart:

=========  ==========  ========  =========  ==========
window     total mW    clock mW  of full    target
=========  ==========  ========  =========  ==========
full       18.271      12.680    100%
quarter    3.810       2.692     20.9%      40% or less
idle       0.598       0.444     3.3%       15% or less
=========  ==========  ========  =========  ==========

Of 36,719 flops, 34,800 (94.8%) sit behind clock gates inferred in
synthesis, and 36,572 behind some gate. No SRAM enable is high or unknown in
the idle window. Memory power is kept out of the ratios; scaled by enable
rate it is 17.27 mW at full load, 3.91 at quarter and 0 idle, estimates.

With stripe 1's root gate forced open through the idle window, idle power
rose to 20.2% of full and the target failed, as it should.

The figures were not taken again on the final top with the tables at the
west end. Glitches are not counted, since the simulation has no gate delays.
