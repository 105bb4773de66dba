# hold delay cells for the test modes, which the flow's hold repair does not
# see because it times the functional clocks only, and for scan hops that
# routing left under the flow's margin. Each entry is a load pin and the
# delay cell put in front of it. The lite registers' first scan input
# follows the clock divider, which is clocked early on purpose.
set eco_cells {
  {u_regs.rdata_q\[8\]$_SDFFE_PP0P_/SI HB4xp67_ASAP7_75t_R}
}

foreach lib $::env(CLU_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]

# scan hops of the top's own flops, and the register interface's data pins
# The flow repairs hold up to global routing with 10 ps of margin, and the
# detailed routes left a few scan hops of the table and egress logic under
# it. In the test modes the register interface runs on clk through the lite
# clock mux, some 100 ps late, which the flow's functional timing does not
# see: a status flag from the sequencer missed hold by 5.6 ps there at
# sign-off. Its data pins have a whole lite period for setup in func mode.
# The registers of the point stream's inputs and the result ready take
# their ports straight in, and the flow's port budget for them is looser
# than sign-off's, so a point input missed hold by 3 ps at sign-off. They have
# more than half a period of setup left. Every scan input still under that margin here, at the fast corner with
# the routed parasitics, gets a delay cell of about 20 ps, or 35 ps where it
# misses by more. A scan hop has nearly a whole cycle for setup, so the cell
# is cheap.
set hold_margin 10
set listed {}
foreach entry $eco_cells {
  lappend listed [get_full_name [get_pins [lindex $entry 0]]]
}
set port_registers [concat [get_pins -quiet u_ingress.input_*/D] [get_pins -quiet u_egress.taken*/D]]
foreach pin [concat [get_pins -quiet */SI] [get_pins -quiet u_regs.*/D] $port_registers] {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack >= $hold_margin || [get_full_name $pin] in $listed} {
    continue
  }
  set cell [expr {$slack < $hold_margin - 18 ? "HB4xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
  puts [format "top eco: %s holds %.1f ps" [get_full_name $pin] $slack]
  lappend eco_cells [list [get_full_name $pin] $cell]
}

# before
foreach entry $eco_cells {
  report_checks -path_delay min -through [get_pins [lindex $entry 0]] -format full_clock_expanded -digits 1
}

# fillers out, placed cells held
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch $fill_masters [$master getName]] < 0} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# delay cells
global_route -start_incremental
set touched {}
set index 0
foreach entry $eco_cells {
  lassign $entry pin_name cell
  set pin [get_pins $pin_name]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
  incr index
  set inst [$block findInst [get_full_name $buffer]]
  puts "top eco: [$inst getName] ($cell) before $pin_name"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch $touched $net] < 0} {
      lappend touched $net
    }
  }
}

# legalize the new cells only
detailed_placement
check_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_masters
global_connect

# reroute the touched nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "top eco: net [$net getName] rerouted"
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/7_eco_drc.rpt

# views
write_db $::env(ECO_DIR)/7_eco.odb
write_def $::env(ECO_DIR)/7_eco.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [lsearch $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(ECO_DIR)/7_eco.v

# after, on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/7_eco.spef
read_spef $::env(ECO_DIR)/7_eco.spef
foreach entry $eco_cells {
  report_checks -path_delay min -through [get_pins [lindex $entry 0]] -format full_clock_expanded -digits 1
}
