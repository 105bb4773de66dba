# insertion delay, skew and clock-pin slew of a built tree at one corner
# environment: ODB_FILE, SDC_FILE, CLU_CORNER (slow, typical or fast),
# CLU_LIBS (macro views), SPEF_FILE (optional; else placement estimates)
set corner $::env(CLU_CORNER)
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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != ""} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# late rising arrival at each register clock pin, memories apart
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time != "" && $time != "INF" && $time != "-INF"} {
      lappend times $time
    }
  }
  return [lsort -real $times]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -rise_clock $name -clock_pins]
  set registers {}
  set memories {}
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
  }
  set times [arrivals $registers]
  if {![llength $times]} {
    puts "figure $corner $name no_propagated_registers"
    continue
  }
  set first [lindex $times 0]
  set last [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts "figure $corner $name registers [llength $times]"
  puts "figure $corner $name insertion_min_ps [format %.1f $first]"
  puts "figure $corner $name insertion_mean_ps [format %.1f $mean]"
  puts "figure $corner $name insertion_max_ps [format %.1f $last]"
  puts "figure $corner $name skew_ps [format %.1f [expr {$last - $first}]]"
  foreach pin $memories {
    set time [lindex [arrivals [list $pin]] 0]
    if {$time != ""} {
      puts "figure $corner $name memory [get_full_name $pin] offset_ps [format %.1f [expr {$time - $mean}]]"
    }
  }

  set slew 0.0
  set worst ""
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if {$value != "" && $value > $slew} {
      set slew $value
      set worst [get_full_name $pin]
    }
  }
  puts "figure $corner $name clock_pin_slew_ps [format %.1f $slew] at $worst"
  report_clock_skew -clock $name -digits 1
  report_clock_skew -hold -clock $name -digits 1
}
