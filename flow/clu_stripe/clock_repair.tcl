# memory clocks on the register tree
# each memory gets a clock buffer of its own beside its pins, driven from two
# levels above the nearest register leaf, and loads no leaf. Its pins are a far
# lighter load than a leaf's registers, so from one level above the memories
# were clocked 25 to 40 ps after the registers and took 600 more hold buffers
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CLU_CLOCK_BUFFERS) 0]]
set memories {}
set count 0
foreach entry $::memory_clock_pins {
  lassign $entry name iterm root
  dict lappend memories [list [[$iterm getInst] getName] $root] $iterm
}

dict for {key iterms} $memories {
  lassign $key memory root
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y

  # register leaves below the root, reached through tree buffers alone, and
  # the nets two levels above them
  set pending [get_nets $root]
  set best ""
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer]} {
        lappend pending {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $load is_register_clock] && ![get_property $cell is_memory]} {
        incr registers
      }
    }
    set leaf [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {$registers == 0 || [llength $leaf] != 1 || ![get_property $leaf is_buffer]} {
      continue
    }
    set parent [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
    set driver [get_pins -of_objects $parent -filter "direction == output"]
    set above [get_cells -of_objects $driver]
    if {[llength $above] != 1 || ![get_property $above is_buffer]} {
      continue
    }
    set parent [get_nets -of_objects [get_pins -of_objects $above -filter "direction == input"]]
    set driver [get_pins -of_objects $parent -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $parent
      set best_leaf $leaf
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 951 "clock tree: no register leaf below $root for $memory"
  }
  set parent [sta::sta_to_db_net $best]

  incr count
  set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$count"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "memory_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  utl::report "clock tree: $memory on [$net getName] from [$parent getName], beside leaf [get_full_name $best_leaf]"
}
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
source $::env(CLU_SDC)
set_max_transition -clock_path $::env(CLU_CLOCK_SLEW) [all_clocks]
estimate_parasitics -placement

# setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
