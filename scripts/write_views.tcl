# partition views for the top: one timing model per session and corner,
# and the abstract LEF from the slow session
set corner $::env(CLU_VIEW_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*VT_${corner_tag}_nldm_2*.lib*] {
  if {![string match *_SRAM_* $lib]} {
    read_liberty $lib
  }
}
foreach lib $::env(CLU_LIBS) {
  read_liberty $lib
}
suppress_message ORD 2056
read_db $::env(ODB_FILE)

# a routed database comes with its extracted parasitics and a built tree
set ::clock_tree_built [expr {$::env(SPEF_FILE) != ""}]
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(SPEF_FILE) != ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model $::env(VIEW_DIR)/${design}_$corner.lib

if {$corner != "slow"} {
  exit
}

# abstract
# M1 to M5 are closed over the whole partition; M6 is closed except in the
# bands that the partition keeps free for the top
set raw $::env(VIEW_DIR)/${design}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set m6_open {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] == "M6"} {
    lappend m6_open [list [$box yMin] [$box yMax]]
  }
}
set obs "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
  append obs "    LAYER $layer ;\n      RECT [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;\n"
}
append obs "    LAYER M6 ;\n"
set y [$die yMin]
foreach band [lsort -integer -index 0 $m6_open] {
  lassign $band low high
  if {$low > $y} {
    append obs "      RECT [um [$die xMin]] [um $y] [um [$die xMax]] [um $low] ;\n"
  }
  set y [expr {max($y, $high)}]
}
if {$y < [$die yMax]} {
  append obs "      RECT [um [$die xMin]] [um $y] [um [$die xMax]] [um [$die yMax]] ;\n"
}
append obs "  END\n"

set channel [open $raw]
set text [read $channel]
close $channel
if {![regsub {  OBS\n.*?  END\n} $text $obs text]} {
  utl::error FLW 941 "views: no OBS section in $raw"
}
set channel [open $::env(VIEW_DIR)/$design.lef w]
puts -nonewline $channel $text
close $channel
