# partitions and table macros
# the partitions keep R0, since a mirrored copy would turn its east seam
# pins to the west. The tables' orientation comes from top_geometry.tcl
source $::env(CLU_FLOW_SCRIPTS)/top_geometry.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}
set stripes [instances_of clu_stripe]
set tables [instances_of fakeram_256x128]
if {[llength $stripes] != 4 || [llength $tables] != 2} {
  utl::error FLW 952 "top macros: expected 4 partitions and 2 table macros, found [llength $stripes] and [llength $tables]"
}

proc place_macro {inst box orient} {
  $inst setOrient $orient
  $inst setLocation [lindex $box 0] [lindex $box 1]
  $inst setPlacementStatus FIRM
  if {[[$inst getBBox] xMax] != [lindex $box 2] || [[$inst getBBox] yMax] != [lindex $box 3]} {
    utl::error FLW 954 "top macros: [$inst getName] does not fill its planned box"
  }
}

foreach pair $stripes box $::top(stripes) {
  place_macro [lindex $pair 1] $box R0
}
foreach pair $tables box $::top(tables) orient $::top(table_orients) {
  place_macro [lindex $pair 1] $box $orient
}

# keep-outs
# a placement blockage over each halo, while the rows under it and in the
# channels are cut when the taps go in
foreach pair [concat $stripes $tables] {
  set box [[lindex $pair 1] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $::top(halo_x))}] \
    [expr {max([$core yMin], [$box yMin] - $::top(halo_y))}] \
    [expr {min([$core xMax], [$box xMax] + $::top(halo_x))}] \
    [expr {min([$core yMax], [$box yMax] + $::top(halo_y))}]
}

foreach box $::top(table_channels) {
  lassign $box x0 y0 x1 y1
  utl::report "top macros: routing gap [um $x0] [um $y0] to [um $x1] [um $y1] um"
}

# no rows above the west tables
# the M6 straps stop under the partitions, so rows there hung on M5 straps
# some 60 um long (13.7% drop in the flow's own analysis); the spine band
# under stripe 0 has room for the eqtab logic
if {[llength $::top(table_channels)] > 0} {
  set table_top [lindex $::top(tables) 0 3]
  set removed 0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $table_top} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::report "top macros: $removed rows above the tables removed"
}

foreach pair [concat $stripes $tables] {
  set inst [lindex $pair 1]
  set box [$inst getBBox]
  utl::report "top macros: [lindex $pair 0] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]] um"
}
