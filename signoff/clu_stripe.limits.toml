kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# outline at 54% utilization, held to the content so that it follows the netlist:
# with 1.08 um core margins, die over cell and macro area is 1.89 at 55% and 1.96 at 53%
[[goal]]
figure = "die_per_content"
value = "die_area_um2 / (cell_area_um2 + macro_area_um2)"
min = 1.89
max = 1.96

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.4
max = 1.6
