# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# partitions' load points
# sign-off draws each partition's current at the middle of each of its M6
# supply pins, so the stretch of pin between that point and the nearest M7
# strap carries the whole current of the pin. The grid is built around
# those points: M7 straps of both rails at the middle of every partition,
# and M8 straps along its pin rows.
set partition_master [[ord::get_db] findMaster clu_stripe]
set middles {}
set pin_rows {}
foreach net_name {VDD VSS} {
  set rows {}
  foreach mpin [[$partition_master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  dict set pin_rows $net_name [lsort -integer $rows]
}
set middles [lsort -unique -integer $middles]
if {[llength $middles] != 1} {
  utl::error FLW 991 "top grid: the partition's supply pins have [llength $middles] different middles"
}
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $partition_master} {
    if {[$inst getOrient] != "R0"} {
      utl::error FLW 992 "top grid: [$inst getName] is not upright"
    }
    lassign [$inst getOrigin] origin_x origin_y
    lappend partitions [list [$inst getName] [expr {$origin_x + $middles}] $origin_y]
  }
}
if {[llength $partitions] == 0} {
  utl::error FLW 993 "top grid: no clu_stripe instance"
}

# core grid
# rails on M1 and M2 and straps on M5 and M6 in the spine band. M7 over the
# whole die reaches the partitions' M6 pins, and M8 and M9 form the mesh
# under the bumps, with straps of both rails under every bump column.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}

# the M6 straps stop under the partitions: higher up they would lie in the
# partitions' open M6 bands, which are the top's wiring, and their vias to M7
# came within 8 nm of the partition grid's (V6 cut spacing)
set stripe_y [lmap partition $partitions {lindex $partition 2}]
set band [expr {double([tcl::mathfunc::min {*}$stripe_y] - [$core yMin]) / $dbu}]
set m6_straps [expr {int(($band - 0.513 - 0.384 - 0.288) / 5.4) + 1}]
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513} \
  -number_of_straps $m6_straps

# M7
# a strap every CLU_M7_PITCH over the whole die, VSS and VDD in turn, which
# the stream pins keep clear of. At each partition's load point
# CLU_M7_LOAD_STRAPS straps of each rail alternate at a close pitch, the
# first pair astride the middle, and the regular straps too close to them
# are left out. A strap keeps a spacing and a track from every M7 pin, so
# where a stream pin stands near the middle the first pair shifts along by
# tracks and the others move outwards.
set m7_layer [$tech findLayer M7]
set m7_width [expr {round($::env(CLU_M7_WIDTH) * $dbu)}]
set m7_track [$m7_layer getPitch]
set m7_space [$m7_layer getSpacing $m7_width]
# pdngen dropped one strap of every pair that stood only the table's
# spacing apart, so load straps stand one track further apart than that
set load_pitch [expr {(int(ceil(double($m7_width + $m7_space) / $m7_track)) + 1) * $m7_track}]
set m7_clear [expr {$m7_width / 2 + $m7_space + $m7_track}]

set pin_spans {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] == "M7"} {
        lappend pin_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
proc clear_of_pins {x} {
  foreach span $::pin_spans {
    lassign $span low high
    if {$x + $::m7_clear > $low && $x - $::m7_clear < $high} {
      return 0
    }
  }
  return 1
}

set load_straps {}
foreach partition $partitions {
  lassign $partition name middle
  set shift 0
  while {![clear_of_pins [expr {$middle + $shift - $load_pitch / 2}]] ||
         ![clear_of_pins [expr {$middle + $shift + $load_pitch / 2}]]} {
    set shift [expr {$shift > 0 ? -$shift : $m7_track - $shift}]
  }
  set placed {}
  foreach side {-1 1} {
    set x [expr {$middle + $shift + $side * $load_pitch / 2}]
    set count 0
    while {$count < $::env(CLU_M7_LOAD_STRAPS)} {
      if {[clear_of_pins $x]} {
        lappend placed $x
        incr count
        set x [expr {$x + $side * $load_pitch}]
      } else {
        set x [expr {$x + $side * $m7_track}]
      }
    }
  }
  set net VSS
  set distances {}
  foreach x [lsort -integer $placed] {
    lappend load_straps [list $x $net]
    dict lappend distances $net [expr {abs($x - $middle)}]
    set net [expr {$net == "VSS" ? "VDD" : "VSS"}]
  }
  dict for {net list} $distances {
    utl::report "top grid: $name load point at x = [um $middle] um, nearest $net strap [um [tcl::mathfunc::min {*}$list]] um away"
  }
}

set m7_straps $load_straps
set m7_pitch [expr {round($::env(CLU_M7_PITCH) * $dbu)}]
set net VSS
for {set x [expr {[$core xMin] + round($::env(CLU_M7_OFFSET) * $dbu)}]} {$x + $m7_width / 2 <= [$core xMax]} {incr x $m7_pitch} {
  set free 1
  foreach strap $load_straps {
    if {abs($x - [lindex $strap 0]) < $load_pitch} {
      set free 0
    }
  }
  if {$free} {
    lappend m7_straps [list $x $net]
  }
  set net [expr {$net == "VSS" ? "VDD" : "VSS"}]
}
foreach strap $m7_straps {
  lassign $strap x net
  add_pdn_stripe -grid {top} -layer {M7} -nets $net -width [um $m7_width] -offset [um [expr {$x - [$core xMin]}]] \
    -pitch [um [expr {[$core xMax] - [$core xMin]}]] -number_of_straps 1
}

# M8
# M8 and M9 carry no signal. Along every pair of partition pin rows a VDD
# strap runs just above and a VSS strap just below, so that a load point's
# current rises straight to M8 and spreads sideways there. The pin rows
# stand whole row pitches apart, and each strap takes half a pitch less the
# layer's spacing for wide straps.
set vdd_rows [dict get $pin_rows VDD]
set row_pitch [expr {[lindex $vdd_rows 1] - [lindex $vdd_rows 0]}]
foreach row [lrange $vdd_rows 1 end] previous [lrange $vdd_rows 0 end-1] {
  set row_pitch [expr {min($row_pitch, $row - $previous)}]
}
foreach row $vdd_rows {
  if {($row - [lindex $vdd_rows 0]) % $row_pitch != 0} {
    utl::warn FLW 994 "top grid: the partition's VDD pin row at [um $row] um is off the [um $row_pitch] um row pitch"
  }
}
set pair_centre [expr {([lindex $vdd_rows 0] + [lindex [dict get $pin_rows VSS] 0]) / 2 + [lindex $partitions 0 2]}]
set m8_layer [$tech findLayer M8]
set m8_space [$m8_layer getSpacing [$m8_layer getMaxWidth] [expr {[$core xMax] - [$core xMin]}]]
set m8_width [expr {min($row_pitch / 2 - $m8_space, [$m8_layer getMaxWidth])}]
set m8_offset [expr {($pair_centre + $row_pitch / 4 - [$core yMin]) % $row_pitch}]
utl::report "top grid: partition pin rows every [um $row_pitch] um, M8 straps [um $m8_width] um wide"
add_pdn_stripe -grid {top} -layer {M8} -width [um $m8_width] -spacing [um [expr {$row_pitch / 2 - $m8_width}]] \
  -pitch [um $row_pitch] -offset [um $m8_offset] -starts_with POWER

# M9
# the bumps stand on one CLU_M9_PITCH array centred on the die, VDD and VSS
# in a checkerboard, so every array column carries both rails. Under each
# column CLU_M9_GROUP pairs of straps, VDD then VSS, fill the 16 um pad, and a
# pad lands only on the straps of its own rail. The straps keep the 1 um that
# the layer asks between long edges. They come from one call, because pdngen
# drops a strap of a later call that stands that close to an earlier one, and
# it measures a strap's offset from the core edge to its centre.
set m9_pitch $::env(CLU_M9_PITCH)
set m9_width $::env(CLU_M9_WIDTH)
set m9_space $::env(CLU_M9_PAIR_SPACING)
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set columns [expr {int(($die_width - 16.0) / $m9_pitch) + 1}]
set first_column [expr {double([$die xMin]) / $dbu + ($die_width - ($columns - 1) * $m9_pitch) / 2}]
utl::report "top grid: $columns bump columns from x = [format %.3f $first_column] um"
set nets [concat {*}[lrepeat $::env(CLU_M9_GROUP) {VDD VSS}]]
set first_strap [expr {$first_column - ([llength $nets] - 1) * ($m9_width + $m9_space) / 2}]
add_pdn_stripe -grid {top} -layer {M9} -nets $nets -width $m9_width -spacing $m9_space \
  -pitch $m9_pitch -offset [expr {$first_strap - $core_x}]

# the default via arrays above M6 stand too close for the cut spacing of V6
# and break the stream-out of V8, hence the wider cut pitches. V7 takes the
# pitch of V8.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {top} -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# their M6 supply pins join the M7 straps that cross them. The cuts are as
# close as V6 spacing allows, since each array carries up to a whole pin's
# current.
define_pdn_grid -name {partition} -voltage_domains {CORE} -macro -cells {clu_stripe} \
  -orient {R0} -halo {0 0 0 0}
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch $::env(CLU_PARTITION_CUT_PITCH)

# table macros
# turned to R270, their M4 supply rails run north-south beside the M5
# straps, so they are joined straight to the M6 straps that cross them;
# upright, the M5 straps cross the rails
if {$::env(CLU_TABLE_PLACE) != "west" && $::env(CLU_TABLE_ORIENT) == "R270"} {
  define_pdn_grid -name {table} -voltage_domains {CORE} -macro -cells {fakeram_256x128} \
    -orient {R270} -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid {table} -layers {M4 M6}
} else {
  define_pdn_grid -name {table} -voltage_domains {CORE} -macro -cells {fakeram_256x128} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid {table} -layers {M4 M5}
}

# west tables reach above the band's M6 straps, so M6 straps of their own
# join the M5 straps over them to the M7 straps
if {$::env(CLU_TABLE_PLACE) == "west"} {
  add_pdn_stripe -grid {table} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
  add_pdn_connect -grid {table} -layers {M5 M6}
  add_pdn_connect -grid {table} -layers {M6 M7} -cut_pitch {0.34 0.08}
}
