# partition outline from the netlist, unless CORE_WIDTH and CORE_HEIGHT are given
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# areas
# flops grow by the scan swap that follows the floorplan, so count their scan twins
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin != "NULL"} {
      set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}

# taps
# one tap every 25 um of each row and an endcap at each end of a row segment;
# macro columns split the rows along the macros into four segments
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set utilization $::env(CLU_UTILIZATION)
set aspect $::env(CLU_ASPECT)
set fixed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {$fixed_area / $utilization}]
for {set i 0} {$i < 3} {incr i} {
  set width [expr {sqrt($core_area * $aspect)}]
  set height [expr {$width / $aspect}]
  set rows [expr {$height / $row_height}]
  set taps [expr {$rows * ($width / 25.0 + 8)}]
  set core_area [expr {($fixed_area + $taps * $tap_area) / $utilization}]
}

if {[env_var_exists_and_non_empty CORE_WIDTH] && [env_var_exists_and_non_empty CORE_HEIGHT]} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
} else {
  set width [expr {sqrt($core_area * $aspect)}]
  set height [expr {$width / $aspect}]
}

# snap to sites and rows
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
set margin $::env(CLU_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report "outline: cells [format %.1f $cell_area] um2, scan growth [format %.1f $scan_growth] um2, macros [format %.1f $macro_area] um2"
utl::report "outline: core [format %.3f $width] x [format %.3f $height] um, expected utilization with taps [format %.3f [expr {($fixed_area + $taps * $tap_area) / $width / $height}]]"
