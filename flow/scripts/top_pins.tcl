# top pins
# the point stream enters on the north edge over the west half of stripe 1
# and the result stream leaves over the east half of stripe 2, both on M7 so
# that they cross the partitions. Clock, reset and test pins enter at the
# core's centre, the register interface east of the table macros, and each
# scan chain's pair under the quarter of its partition.
source $::env(CLU_FLOW_SCRIPTS)/top_geometry.tcl
set block [ord::get_db_block]

proc pins_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc track_grid {layer_name} {
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] == $layer_name} {
      set lines [$grid getGridX]
      return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
    }
  }
  utl::error FLW 961 "top pins: no tracks on $layer_name"
}

# M7 power straps, one every CLU_M7_PITCH, the first centred CLU_M7_OFFSET
# from the core's west edge
proc clear_of_straps {x layer} {
  if {$layer != "M7"} {
    return 1
  }
  set dbu $::top(dbu)
  set pitch [expr {round($::env(CLU_M7_PITCH) * $dbu)}]
  set width [expr {round($::env(CLU_M7_WIDTH) * $dbu)}]
  set first [expr {[lindex $::top(core) 0] + round($::env(CLU_M7_OFFSET) * $dbu) - $width / 2}]
  lassign [track_grid M7] offset track
  set from_strap [expr {($x - $first) % $pitch}]
  return [expr {$from_strap > $width + 3 * $track && $from_strap < $pitch - 3 * $track}]
}

proc place_one {name x layer edge} {
  set dbu $::top(dbu)
  set die [[ord::get_db_block] getDieArea]
  set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
  set depth 0.3
  if {$edge == "north"} {
    set y [expr {[$die yMax] / double($dbu) - $depth / 2}]
  } else {
    set y [expr {[$die yMin] / double($dbu) + $depth / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size [list $width $depth] -force_to_die_boundary
}

# pins evenly on whole tracks between low and high, skipping tracks under straps
proc place_spread {names low high layer edge} {
  lassign [track_grid $layer] offset track
  set usable {}
  for {set x [expr {$offset + int(ceil(double($low - $offset) / $track)) * $track}]} {$x <= $high} {incr x $track} {
    if {[clear_of_straps $x $layer]} {
      lappend usable $x
    }
  }
  set count [llength $names]
  if {[llength $usable] < 2 * $count} {
    utl::error FLW 962 "top pins: $count pins do not fit between [um $low] and [um $high] um on $layer"
  }
  set step [expr {double([llength $usable]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    place_one [lindex $names $i] [lindex $usable [expr {int(($i + 0.5) * $step)}]] $layer $edge
  }
}

# streams
lassign [lindex $::top(stripes) 1] x0 y0 x1 y1
place_spread [pins_matching {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tdata*}] $x0 [expr {($x0 + $x1) / 2}] M7 north
lassign [lindex $::top(stripes) 2] x0 y0 x1 y1
place_spread [pins_matching {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata*}] [expr {($x0 + $x1) / 2}] $x1 M7 north

# clock, reset and test at the centre
lassign [lindex $::top(tables) 0] west_x0 - west_x1 -
lassign [lindex $::top(tables) 1] east_x0 - east_x1 -
set centre_span [expr {round(2.0 * $::top(dbu))}]
set centre_low [expr {$::top(centre) - $centre_span}]
set centre_high [expr {$::top(centre) + $centre_span}]
place_spread [pins_matching {clk rst_n scan_en test_mode}] $centre_low $centre_high M3 south

# register interface east of the tables
set lite [pins_matching {lite_clk irq s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]
set pin_pitch [expr {round(0.5 * $dbu)}]
set lite_low [expr {$east_x1 + $::top(halo_x)}]
set lite_high [expr {$lite_low + [llength $lite] * $pin_pitch}]
place_spread $lite $lite_low $lite_high M3 south

# scan pairs
# chain 4 s + m runs through the quarter m of stripe s, and its pair sits under
# that quarter of the free south edge below the stripe
set blocked [list [list [expr {$west_x0 - $::top(halo_x)}] [expr {$lite_high + $::top(halo_x)}]] \
  [list [expr {$centre_low - $::top(halo_x)}] [expr {$centre_high + $::top(halo_x)}]]]
set chains_per_stripe [expr {$::env(CLU_SCAN_CHAINS) / 4}]
for {set index 0} {$index < 4} {incr index} {
  lassign [lindex $::top(stripes) $index] low - high -
  foreach span $blocked {
    lassign $span block_low block_high
    if {$block_low < $high && $block_high > $low} {
      if {$block_low - $low >= $high - $block_high} {
        set high $block_low
      } else {
        set low $block_high
      }
    }
  }
  set quarter [expr {($high - $low) / $chains_per_stripe}]
  for {set part 0} {$part < $chains_per_stripe} {incr part} {
    set chain [expr {$index * $chains_per_stripe + $part}]
    set quarter_low [expr {$low + $part * $quarter}]
    place_spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
      [expr {$quarter_low + $quarter / 2 - $pin_pitch}] [expr {$quarter_low + $quarter / 2 + $pin_pitch}] M3 south
  }
}

# every signal pin must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::error FLW 963 "top pins: [$bterm getName] matches no pin group"
  }
}
