# pin sides and order
# spine, clock and test pins on the south edge, seam pins on the east and west
# edges; east_X and west_X share one height so that seam wires between
# neighbouring stripes run straight
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

set south_groups {
  {spn_pt_*}
  {spn_stripe_id* spn_phase* spn_west_active spn_east_active spn_thresh_sq* spn_done spn_sweeps*}
  {clk rst_n scan_en test_mode scan_in* scan_out*}
  {spn_pair_*}
  {spn_rq_* spn_rs_*}
  {spn_id_*}
}
set seam_groups {
  {rq_*}
  {rs_*}
  {edge_occ*}
  {edge_cnt*}
  {link*}
  {lab_*}
}

proc pins_by_groups {block groups prefix} {
  set taken {}
  set ordered {}
  foreach group $groups {
    set members {}
    foreach pattern $group {
      set matched {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $prefix$pattern $name] && [lsearch -exact $taken $name] < 0} {
          lappend matched $name
        }
      }
      foreach name [lsort -dictionary $matched] {
        lappend members $name
        lappend taken $name
      }
    }
    lappend ordered $members
  }
  return $ordered
}

# spreads the groups along an edge on whole tracks, with a gap of
# gap_slots pin places between groups; returns one coordinate a pin
proc spread {groups low high track_offset track_pitch gap_slots} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set slots [expr {$count + $gap_slots * ([llength $groups] - 1)}]
  set tracks [expr {int(($high - $low) / $track_pitch)}]
  set step [expr {max(2, $tracks / $slots)}]
  set used [expr {$step * ($slots - 1)}]
  set first [expr {$low + (($high - $low) - $used * $track_pitch) / 2}]
  set first [expr {$track_offset + int(ceil(double($first - $track_offset) / $track_pitch)) * $track_pitch}]
  set positions {}
  set slot 0
  foreach group $groups {
    foreach name $group {
      lappend positions [expr {$first + $slot * $step * $track_pitch}]
      incr slot
    }
    incr slot $gap_slots
  }
  if {[lindex $positions end] > $high} {
    utl::error FLW 911 "pins: [llength $positions] pins do not fit between $low and $high"
  }
  return $positions
}

proc track_grid {block layer_name direction} {
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] == $layer_name} {
      if {$direction == "x"} {
        set lines [$grid getGridX]
      } else {
        set lines [$grid getGridY]
      }
      return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
    }
  }
  utl::error FLW 912 "pins: no tracks on $layer_name"
}

proc place_along {names positions layer edge die dbu} {
  set depth 0.2
  foreach name $names position $positions {
    set at [expr {double($position) / $dbu}]
    switch $edge {
      south { set location [list $at [expr {[$die yMin] / double($dbu) + $depth / 2}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $at] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $at] }
    }
    if {$edge == "south"} {
      set size [list 0.018 $depth]
    } else {
      set size [list $depth 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

# south edge on M3
set south [pins_by_groups $block $south_groups {}]
lassign [track_grid $block M3 x] offset pitch
set positions [spread $south [$core xMin] [$core xMax] $offset $pitch 12]
place_along [join $south] $positions M3 south $die $dbu

# east and west edges on M4, one height for each matching pair
set east [pins_by_groups $block $seam_groups east_]
set west [pins_by_groups $block $seam_groups west_]
if {[string map {east_ {}} $east] != [string map {west_ {}} $west]} {
  utl::error FLW 913 "pins: east_ and west_ pins do not match one to one"
}
lassign [track_grid $block M4 y] offset pitch
set positions [spread $east [$core yMin] [$core yMax] $offset $pitch 12]
place_along [join $east] $positions M4 east $die $dbu
place_along [join $west] $positions M4 west $die $dbu

# every pin must have a side
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::error FLW 914 "pins: [$bterm getName] matches no pin group"
  }
}
