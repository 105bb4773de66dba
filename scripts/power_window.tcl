# power of one testbench window at the typical corner, from the window's
# activity file; writes "figure" lines to POWER_RESULT
# environment: POWER_WINDOW (name), POWER_SAIF, POWER_START_NS, POWER_END_NS,
# POWER_TOP_NETLIST, POWER_STRIPE_NETLIST, POWER_TOP_SPEF and
# POWER_STRIPE_SPEF (both empty without parasitics), POWER_SDC, POWER_RESULT,
# POWER_GATES (1 to count the flops behind clock gates)
set window $::env(POWER_WINDOW)
set result [open $::env(POWER_RESULT) w]

proc figure {name value} {
  global result window
  puts $result "figure $window $name $value"
  puts "figure $window $name $value"
}

proc fail {text} {
  global result window
  puts $result "fail $window $text"
  puts "fail $window $text"
}

# typical corner (TT, 0.7 V, 25 C)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*VT_TT_nldm_2*.lib*] {
  if {![string match *_SRAM_* $lib]} {
    read_liberty $lib
  }
}
set macro_budget_mw {fakeram_256x64 4.0 fakeram_256x128 6.0 fakeregfile_64x64 3.0}
foreach macro [dict keys $macro_budget_mw] {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(POWER_STRIPE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design clu_top
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

set stripes {}
foreach cell [get_cells -filter "ref_name == clu_stripe" *] {
  lappend stripes [get_full_name $cell]
}
set stripes [lsort $stripes]
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach stripe $stripes {
    read_spef -path $stripe $::env(POWER_STRIPE_SPEF)
  }
  figure parasitics extracted
} else {
  figure parasitics none
}
figure stripes [llength $stripes]
if {[llength $stripes] != 4} {
  fail "[llength $stripes] stripe instances in the top netlist, 4 expected"
}

# activity
# every leaf pin must take its activity from the window's file
read_saif -scope clu_tb/dut $::env(POWER_SAIF)
set report_base [file rootname $::env(POWER_RESULT)]
proc report_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
report_activity_annotation > $report_base.annotation.rpt
set annotation [report_text $report_base.annotation.rpt]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "activity annotation report not understood: $annotation"
  set annotated 0
  set unannotated 1
}
figure pins_annotated $annotated
figure pins_unannotated $unannotated
if {$annotated == 0 || $unannotated > 0.01 * ($annotated + $unannotated)} {
  fail "only $annotated pins of [expr {$annotated + $unannotated}] have activity from the window"
}

# the window file itself: its length, the clock, every memory enable
set window_ns [expr {$::env(POWER_END_NS) - $::env(POWER_START_NS)}]
set memories {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  dict set memories [get_full_name $cell] [get_property $cell ref_name]
}
figure memories [dict size $memories]

set channel [open $::env(POWER_SAIF)]
set scope {}
set in_net 0
set duration 0
set scale 0
set toggles 0
set clock_toggles -1
set pins {}
set unparsed 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend scope $name
    set path [join [lrange $scope 2 end] /]
  } elseif {$line eq "(NET"} {
    set in_net 1
  } elseif {$line eq ")"} {
    if {$in_net} {
      set in_net 0
    } elseif {[llength $scope] > 0} {
      set scope [lrange $scope 0 end-1]
      set path [join [lrange $scope 2 end] /]
    }
  } elseif {$in_net} {
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> net t0 t1 tx tc]} {
      incr unparsed
      continue
    }
    incr toggles $tc
    if {$path eq "" && $net eq "clk"} {
      set clock_toggles $tc
    }
    if {[dict exists $memories $path]} {
      dict set pins $path $net [list $t1 $tx $tc]
    }
  } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
  } elseif {[regexp {^\(TIMESCALE (\d+) (\w+)\)$} $line -> multiplier unit]} {
    set scale [expr {$multiplier * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  }
}
close $channel
if {$unparsed > 0} {
  fail "$unparsed lines of the activity file not understood"
}

set duration_ns [expr {$duration * $scale}]
figure duration_ns [format %.1f $duration_ns]
if {abs($duration_ns - $window_ns) > 1.0} {
  fail "the activity file covers $duration_ns ns, the window $window_ns ns"
}
figure toggles $toggles
if {$toggles == 0} {
  fail "no net toggles in the window"
}
set period [get_property [get_clocks clk] period]
if {$clock_toggles <= 0} {
  fail "clk has no toggles in the window"
} else {
  set sim_period [expr {2.0 * $duration_ns * 1000.0 / $clock_toggles}]
  figure clock_period_ps [format %.2f $sim_period]
  if {abs($sim_period - $period) > 0.01 * $period} {
    fail "clk ran at $sim_period ps in the window, the constraints give $period"
  }
}

# memory enables
# a port counts as enabled for the time its enable is high or unknown
set enable_pins {fakeram_256x64 {ce_in} fakeram_256x128 {ce_in} fakeregfile_64x64 {ren_in wen_in}}
set estimate_mw 0.0
set enabled {}
dict for {memory ref} $memories {
  set high 0
  set ports [dict get $enable_pins $ref]
  foreach port $ports {
    if {![dict exists $pins $memory $port]} {
      fail "no activity for $memory/$port"
      continue
    }
    lassign [dict get $pins $memory $port] t1 tx tc
    set high [expr {$high + $t1 + $tx}]
    if {$t1 + $tx > 0} {
      lappend enabled "$memory/$port"
    }
  }
  set rate [expr {double($high) / ([llength $ports] * $duration)}]
  set estimate_mw [expr {$estimate_mw + $rate * [dict get $macro_budget_mw $ref]}]
}
figure memory_estimate_mw [format %.3f $estimate_mw]
figure memory_enables_high [llength $enabled]
foreach pin [lrange $enabled 0 9] {
  figure memory_enabled $pin
}

# power
report_power -digits 6 > $report_base.power.rpt
set report [report_text $report_base.power.rpt]
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    fail "power report has no $group line"
    continue
  }
  dict set groups $group [list $internal $switching $leakage $total]
}
if {[dict size $groups] == 6} {
  lassign [dict get $groups Total] internal switching leakage total
  lassign [dict get $groups Macro] macro_internal macro_switching macro_leakage macro_total
  lassign [dict get $groups Pad] pad_internal pad_switching pad_leakage pad_total
  set cell_total [expr {$total - $macro_total - $pad_total}]
  set cell_leakage [expr {$leakage - $macro_leakage - $pad_leakage}]
  figure cell_mw [format %.4f [expr {$cell_total * 1e3}]]
  figure cell_dynamic_mw [format %.4f [expr {($cell_total - $cell_leakage) * 1e3}]]
  figure cell_leakage_mw [format %.4f [expr {$cell_leakage * 1e3}]]
  foreach group {Sequential Combinational Clock} {
    figure [string tolower $group]_mw [format %.4f [expr {[lindex [dict get $groups $group] 3] * 1e3}]]
  }
  figure macro_liberty_mw [format %.4f [expr {$macro_total * 1e3}]]
  if {$cell_total - $cell_leakage <= 0.0} {
    fail "no dynamic standard-cell power in the window"
  }
}

# standard cells of each stripe and of the top, memories apart
set macro_mw {top 0.0}
foreach stripe $stripes {
  dict set macro_mw $stripe 0.0
}
report_power -instances [get_cells -hierarchical -filter "ref_name =~ fake*"] -digits 6 > $report_base.memories.rpt
foreach line [split [report_text $report_base.memories.rpt] \n] {
  if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> total name] && [string is double $total]} {
    set owner [expr {[regexp {^(u_stripe\d+)/} $name -> stripe] ? $stripe : "top"}]
    dict set macro_mw $owner [expr {[dict get $macro_mw $owner] + $total * 1e3}]
  }
}
set top_cells [expr {$cell_total * 1e3}]
foreach stripe $stripes {
  report_power -instances [get_cells $stripe] -digits 6 > $report_base.$stripe.rpt
  set report [report_text $report_base.$stripe.rpt]
  if {[regexp -line "^\\s*(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+$stripe\\s*$" $report -> internal switching leakage total]} {
    set stripe_cells [expr {$total * 1e3 - [dict get $macro_mw $stripe]}]
    figure ${stripe}_cell_mw [format %.4f $stripe_cells]
    set top_cells [expr {$top_cells - $stripe_cells}]
  } else {
    fail "no power line for $stripe"
  }
}
figure top_cell_mw [format %.4f $top_cells]

# flops behind clock gates
# each flop's clock net is traced back through buffers, inverters and gates
# to its source; the root gates of the stripes and spine groups sit in
# u_clocks, and every other gate was inferred in synthesis
proc clock_gates {net} {
  global gates_of_net
  set name [get_full_name $net]
  if {[info exists gates_of_net($name)]} {
    return $gates_of_net($name)
  }
  set gates {}
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] == 1 && ![catch {get_cells -of_objects [lindex $drivers 0]} cell] && [llength $cell] == 1} {
    set ref [get_property $cell ref_name]
    set input ""
    if {[string match ICG* $ref]} {
      lappend gates [get_full_name $cell]
      set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $ref]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $input] == 1} {
      lappend gates {*}[clock_gates [get_nets -of_objects $input]]
    }
  }
  set gates_of_net($name) $gates
  return $gates
}

if {$::env(POWER_GATES)} {
  set counts {}
  set ungated {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fake* $ref] || [string match ICG* $ref]} {
      continue
    }
    set gates [clock_gates [get_nets -of_objects $pin]]
    set level [expr {[string match u_stripe*/* [get_full_name $cell]] ? "stripes" : "top"}]
    dict incr counts $level,flops
    if {[llength $gates] > 0} {
      dict incr counts $level,gated
    } else {
      lappend ungated [get_full_name $pin]
    }
    if {[llength [lsearch -all -inline -not $gates u_clocks.*]] > 0} {
      dict incr counts $level,inferred
    }
  }
  foreach level {top stripes} {
    foreach kind {flops gated inferred} {
      if {![dict exists $counts $level,$kind]} {
        dict set counts $level,$kind 0
      }
    }
  }
  figure flops [expr {[dict get $counts top,flops] + [dict get $counts stripes,flops]}]
  figure flops_gated [expr {[dict get $counts top,gated] + [dict get $counts stripes,gated]}]
  figure flops_inferred_gate [expr {[dict get $counts top,inferred] + [dict get $counts stripes,inferred]}]
  foreach level {top stripes} {
    figure flops_$level "[dict get $counts $level,flops] [dict get $counts $level,gated] [dict get $counts $level,inferred]"
  }
  foreach pin [lrange $ungated 0 9] {
    figure flop_ungated $pin
  }
  if {[dict get $counts top,flops] + [dict get $counts stripes,flops] == 0} {
    fail "no flops found"
  }
}

close $result
