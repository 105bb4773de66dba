# clocks

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# test inputs

# scan_en is left free and takes the test inputs' budget below, so it may
# change between any two test clock edges; shift and capture time the same paths

# drivers and loads

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every port is registered next to its pin, so 60% of the period is left to
# the neighbour and the top's wiring outside

set core [at_mean_arrival clk]

# reset and test

set test_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 6000 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 6000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# spine

set spine_inputs [get_ports -filter "direction == input" spn_*]
set spine_outputs [get_ports -filter "direction == output" spn_*]
set_input_delay {*}$core -max 6000 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 6000 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# seams

set seam_inputs [get_ports -filter "direction == input" {east_* west_*}]
set seam_outputs [get_ports -filter "direction == output" {east_* west_*}]
set_input_delay {*}$core -max 6000 $seam_inputs
set_input_delay {*}$core -min 0 $seam_inputs
set_output_delay {*}$core -max 6000 $seam_outputs
set_output_delay {*}$core -min 0 $seam_outputs
