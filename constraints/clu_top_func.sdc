# clocks

create_clock -name clk -period 1250 [get_ports clk]

# lite_clk is created on the test bypass mux after the divider flop, because
# the tree builder fails on a generated clock at the flop's own output
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clocks.u_lite_mux.u_mux/Y]

# the register interface is timed against this copy of lite_clk at its pin
create_generated_clock -name lite_clk_fwd -master_clock lite_clk \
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

# functional mode clocks the register interface from the divider
set_case_analysis 0 [get_ports test_mode]

if {[info exists ::env(CLU_SCAN_FREE)]} {
    # the flow leaves scan_en free so that hold is repaired on the shift paths,
    # and cuts only its setup, which the shift mode times at 10 ns
    set_false_path -setup -from [get_ports scan_en]
} else {
    # no shift in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clock, reset and test

set core [at_mean_arrival clk]
set test_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 550 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 550 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# point stream

set point_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 550 $point_inputs
set_input_delay {*}$core -min 0 $point_inputs
set_output_delay {*}$core -max 550 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# result stream

set result_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 550 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 550 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# register interface

set lite [at_mean_arrival lite_clk_fwd]
set lite_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
    s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
    s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$lite -max 1100 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 1100 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs

if {[info exists ::env(CLU_SCAN_FREE)]} {
    # in shift and capture mode these inputs are timed against clk and the
    # register interface is clocked from clk through the lite clock mux, some
    # 100 ps after clk's mean. The flow times only this mode, so a clk-relative
    # min delay lets its hold repair pad them for the test modes too.
    set_input_delay {*}$core -min -120 -add_delay $lite_inputs

    # the flow takes another reference register for clk's mean than sign-off,
    # which put the reset and scan inputs 20 ps short of hold there, so they
    # keep 30 ps more hold margin in the flow
    set_input_delay {*}$core -min -30 [get_ports {rst_n scan_in*}]

    # The point data and the result ready each end in a register beside
    # their pins. The flow's reference register sits on the table's gated
    # branch, whose global-route estimate put those registers up to 87 ps
    # short of hold, against 13 ps after the tree. The buffers that repair
    # added (up to 14 a path) then cost the data paths 45 ps of setup at
    # sign-off, so the flow holds them 40 ps looser than sign-off. The
    # point stream's valid and last keep the margin of the other inputs,
    # since with the looser budget the valid register missed hold by 13 ps
    # at sign-off.
    set_input_delay {*}$core -min 40 [get_ports {m_axis_tready s_axis_tdata*}]
    set_input_delay {*}$core -min -30 [get_ports {s_axis_tvalid s_axis_tlast}]
}

# lite_port_en, which masks the readies and irq, changes only at a clk edge
# that is also a rising lite edge, or while reset stops the divider, so those
# outputs have a whole lite period from it. The bench fails any run in which
# one of them changes one clk period before a rising lite_clk edge
# (tb/clu_tb.sv, masked lite outputs)
set port_enable [get_cells {u_clocks.lite_edges[1]*}]
set masked_outputs [get_ports {s_axil_awready s_axil_wready s_axil_arready irq}]
set_multicycle_path 2 -setup -start -from $port_enable -to $masked_outputs

# the hold check stays on the launching clk edge
set_multicycle_path 1 -hold -start -from $port_enable -to $masked_outputs
