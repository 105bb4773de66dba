# clocks

create_clock -name clk -period 10000 [get_ports clk]

# the test bypass forwards clk itself on the lite_clk pin
create_generated_clock -name lite_clk_fwd -master_clock clk \
    -source [get_pins u_clocks.u_lite_mux.u_mux/Y] -divide_by 1 [get_ports lite_clk]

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

# the table macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test inputs

# the test bypass puts the register interface on clk, so lite_clk is not created
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free and takes the test inputs' budget below, so it may
# change between any two test clock edges; shift and capture time the same paths

# drivers and loads

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every port

set core [at_mean_arrival clk]
set inputs [get_ports {rst_n test_mode scan_en scan_in* s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready
    s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
    s_axil_araddr* s_axil_arvalid s_axil_rready}]
set outputs [get_ports {scan_out* s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast
    s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp*
    s_axil_rvalid irq}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
