# timing and size of a placed database at the slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*VT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib $::env(CLU_LIBS) {
  read_liberty $lib
}
suppress_message ORD 2056
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set cell_area 0.0
set taps 0.0
set macros 0.0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master getType] == "BLOCK"} {
    set macros [expr {$macros + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set taps [expr {$taps + $area}]
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDF* $name]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "figure cells $cells"
puts "figure scan_flops $flops"
puts "figure cell_area_um2 [format %.1f $cell_area]"
puts "figure macro_area_um2 [format %.1f $macros]"
puts "figure core_um [format %.3f [expr {[$core dx] / double($dbu)}]] x [format %.3f [expr {[$core dy] / double($dbu)}]]"
puts "figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $taps + $macros) / $core_area}]]"
puts "figure slvt_pct [format %.2f [expr {100.0 * $slvt / max(1, $cells)}]]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
