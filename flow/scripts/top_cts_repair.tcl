set block [ord::get_db_block]

# clock nets of a built tree below a root, the root included, that carry
# the clock unchanged (through buffers and an even count of inverters); the
# tree builder uses inverter pairs, and a pin hung on an odd level would be
# clocked on the falling edge
proc clock_nets_below {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $name] || [string match *INV* $name])} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $name]}]]
        }
      }
    }
  }
  return $found
}

# mean arrival at the top's own registers of one clock, in ps
proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

# a pin onto the clock net that brings a measure nearest its target
# candidates are tried in turn, with the estimate redone after each move; with
# a slew limit, a net whose clock pins would see a slower edge than the limit
# is passed over, and the pin stays where it was if every candidate is
proc hang_on_best {pin nets measure target {slew_limit 0}} {
  set best NULL
  set best_error 0
  set home [$pin getNet]
  foreach net $nets {
    $pin connect $net
    estimate_parasitics -placement
    if {$slew_limit > 0 && $net != $home && [net_clock_slew $net] > $slew_limit} {
      continue
    }
    set error [expr {abs([eval $measure] - $target)}]
    if {$best == "NULL" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best == "NULL"} {
    set best $home
  }
  $pin connect $best
  estimate_parasitics -placement
  return $best
}

# slowest edge at the clock pins of a net's loads
proc net_clock_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "INPUT"} {
      continue
    }
    set sta_pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$sta_pin == ""} {
      continue
    }
    set pin_slew [get_property $sta_pin slew_max]
    if {[string is double -strict $pin_slew] && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  return $slew
}

# clock nets below a root whose driver lies within reach of a point
proc nets_near {nets x y reach} {
  set near {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) <= $reach} {
      lappend near $net
    }
  }
  return $near
}

set dbu [$block getDefUnits]
set reach [expr {200 * $dbu}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [register_arrival clk]
utl::report [format "top clock tree: core registers' mean arrival %.1f ps" $core_mean]

# tables onto the register tree
# each table clock pin joins the net of the tree below its own gate, within
# reach, that clocks it nearest the core registers' mean arrival
foreach entry $::clu_table_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set root [$block findNet $root_name]
  if {$root == "NULL"} {
    utl::error FLW 1012 "top clock tree: the clock net $root_name of $name is gone"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaves [nets_near [clock_nets_below $root] $pin_x $pin_y $reach]
  if {[llength $leaves] == 0} {
    utl::error FLW 1011 "top clock tree: no clock net below $root_name within reach of $name"
  }
  set sta_pin [get_pins $name/clk]
  set best [hang_on_best $pin $leaves [list get_property $sta_pin arrival_max_rise] $core_mean]
  utl::report [format "top clock tree: %s/clk on %s at %.1f ps" $name [$best getName] \
    [get_property $sta_pin arrival_max_rise]]
}

# lite clock source
# the divider flop, its output inverter and the test mux form the source
# path of lite_clk, which the tree builder leaves as it found it. They are
# sized up and brought together, and the divider takes the tap of the core
# tree that puts the lite registers on the core registers' mean. This clocks
# the divider about 200 ps early, and it is a port register (rst_n).
set mux [$block findInst u_clocks.u_lite_mux.u_mux]
set divider [$block findInst {u_clocks.div_q$_SDFF_PP0_}]
if {$mux == "NULL" || $divider == "NULL"} {
  utl::error FLW 1013 "top clock tree: the lite clock divider or its mux is not found"
}
set inverter [[[$mux findITerm A1] getNet] getFirstOutput]
set inverter [$inverter getInst]
$divider swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
$inverter swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
lassign [$inverter getLocation] x y
$mux setLocation [expr {$x + 2 * [[$divider getMaster] getHeight]}] $y

# the divider gets a clock buffer of its own beside it, so that an early tap
# far up the tree leaves its clock pin a sharp edge (60 ps limit at TT)
lassign [$divider getLocation] x y
set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins {u_clocks.div_q$_SDFF_PP0_/CLK}] \
  -buffer_name divider_clock_buffer -net_name divider_clock_net \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
set buffer [$block findInst [get_full_name $buffer]]
set clock_pin [$buffer findITerm A]
lassign [$clock_pin getAvgXY] found pin_x pin_y
set taps [clock_nets_below [[$block findBTerm clk] getNet]]
set taps [nets_near $taps $pin_x $pin_y [expr {3 * $reach}]]
set best [hang_on_best $clock_pin $taps {register_arrival lite_clk} $core_mean]
utl::report [format "top clock tree: divider on %s, lite registers' mean arrival %.1f ps" [$best getName] \
  [register_arrival lite_clk]]

# the divider's output is lite_clk's source, where repair adds nothing, so
# the scan input that it also drives gets a buffer of its own for hold
set scan_loads {}
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] == "SI"} {
    lappend scan_loads [get_pins "[[$iterm getInst] getName]/SI"]
  }
}
if {[llength $scan_loads] > 0} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $scan_loads \
    -buffer_name divider_scan_buffer -net_name divider_scan_net
}

# port registers near the mean
# the registers on the paths of clk's ports are timed against the mean
# arrival, and a scan chain's tail among the eqtab's late leaves came 69 ps
# after it at sign-off (limit 62.5). A port register more than
# CLU_PORT_REGISTER_SKEW from the core registers' mean moves to the net of
# its own tree that clocks it nearest the mean. Where a clock gate drives it
# with no tree between, the gate's clock pin moves instead. A net whose pins
# would see an edge slower than CLU_PORT_REGISTER_SLEW is passed over: the 64
# registered point-stream inputs, hung on upper nets of the tree, gave 17
# clock pins 140 ps at TT at sign-off (limit 60).
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return $net
    }
    set name [[[$driver getInst] getMaster] getName]
    if {!([string match BUF* $name] || [string match *INV* $name])} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set core_mean [register_arrival clk]
set clock_ports [get_ports {rst_n scan_in* scan_out* s_axis_t* m_axis_t*}]
set port_registers {}
foreach pin [concat [get_fanout -from $clock_ports -endpoints_only] [get_fanin -to $clock_ports -startpoints_only]] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell == ""} {
    continue
  }
  if {[string match SDF* [get_property $cell ref_name]] && [get_full_name $cell] != [$divider getName]} {
    lappend port_registers [get_full_name $cell]
  }
}
set port_registers [lsort -unique $port_registers]
set limit $::env(CLU_PORT_REGISTER_SKEW)
set slew_limit $::env(CLU_PORT_REGISTER_SLEW)
set moved 0
foreach name $port_registers {
  set sta_pin [get_pins $name/CLK]
  set arrival [get_property $sta_pin arrival_max_rise]
  if {abs($arrival - $core_mean) <= $limit} {
    continue
  }
  set pin [[$block findInst $name] findITerm CLK]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set pin [[$driver getInst] findITerm CLK]
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set nets [nets_near [clock_nets_below [tree_root [$pin getNet]]] $pin_x $pin_y $reach]
  set best [hang_on_best $pin $nets [list get_property $sta_pin arrival_max_rise] $core_mean $slew_limit]
  utl::report [format "top clock tree: port register %s from %.1f ps to %.1f ps, %s on %s" $name $arrival \
    [get_property $sta_pin arrival_max_rise] [[$pin getInst] getName] [$best getName]]
  incr moved
}
utl::report [format "top clock tree: %d port registers, %d moved to within reach of the mean %.1f ps" \
  [llength $port_registers] $moved $core_mean]

# constraints with the tree
set ::clock_tree_built 1
source $::env(CLU_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1

# setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
