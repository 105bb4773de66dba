# macro stacks on the north edge, west to east:
# label register files (pins east), banks 0 and 1 (pins east), lanes column,
# banks 2 and 3 (pins west), pair and ID fill column, count/base (pins west)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

set labels [macros_of $block fakeregfile_64x64]
set banks [macros_of $block fakeram_256x64]
set count_base [macros_of $block fakeram_256x128]
if {[llength $labels] != 3 || [llength $banks] != 4 || [llength $count_base] != 1} {
  utl::error FLW 901 "stripe macros: expected 3 label files, 4 banks and 1 count/base macro,\
    found [llength $labels], [llength $banks] and [llength $count_base]"
}

# fakeram pins lie on the west edge of the master, so MY faces them east
set stacks [list \
  [list $labels MY] \
  [list [lrange $banks 0 1] MY] \
  [list [lrange $banks 2 3] R0] \
  [list $count_base R0]]

# column widths
# the seam bands at both sides stay wide enough for tap rows; the three logic
# columns between the stacks share the rest by weight
set seam_band [expr {round($::env(CLU_SEAM_BAND) * $dbu)}]
set weights $::env(CLU_LOGIC_COLUMNS)
set stack_width 0
foreach stack $stacks {
  incr stack_width [[[lindex $stack 0 0] getMaster] getWidth]
}
set free [expr {$core_x1 - $core_x0 - 2 * $seam_band - $stack_width}]
set weight_sum [expr [join $weights +]]
lassign $::env(MACRO_ROWS_HALO_X) halo_x
set least_column [expr {round((14.0 + 2 * $halo_x) * $dbu)}]

# site grid for x, row grid for y
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set track_gap [expr {3 * [[[ord::get_db_tech] findLayer M4] getPitch]}]
set x [expr {$core_x0 + $seam_band}]
set index 0
foreach stack $stacks {
  lassign $stack insts orient
  set y $core_y1
  foreach inst $insts {
    set master [$inst getMaster]
    set y [expr {$y - [$master getHeight] - $track_gap}]
    set x_snapped [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]

    # place_macro moves the pins onto their layer's tracks, without which the
    # router finds no access to them. It moves a macro by up to half an M4
    # pitch, so three pitches above each one keep the 72 nm that M4 wants
    # beside wide metal to the macro above
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [expr {double($x_snapped) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus FIRM
    set y [[$inst getBBox] yMin]
  }
  incr x [[[lindex $insts 0] getMaster] getWidth]
  if {$index < [llength $weights]} {
    set column [expr {round($free * [lindex $weights $index] / $weight_sum)}]
    if {$column < $least_column} {
      utl::error FLW 902 "stripe macros: logic column $index is [expr {$column / double($dbu)}] um,\
        under the [expr {$least_column / double($dbu)}] um that tap rows need"
    }
    incr x $column
  }
  incr index
}
if {$x + $seam_band > $core_x1 + $site_width} {
  utl::error FLW 903 "stripe macros: stacks overrun the east seam band"
}

# keep standard cells out of the macro halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [concat $labels $banks $count_base] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max($core_x0, [$box xMin] - round($halo_x * $dbu))}] \
    [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {min($core_x1, [$box xMax] + round($halo_x * $dbu))}] \
    [$box yMax]
}
