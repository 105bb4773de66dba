# M6 bands for the top level
# the bottom third of every band period is a routing keep-out on M6, so the
# top can jog its stream buses there; the power straps sit between bands.
# The first band reaches down to the die's south edge and the die's north
# margin above the core is a band too, where no strap stands, so that the
# bands hold more than the third of the M6 tracks that the top is owed.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set m6 [$tech findLayer M6]
set period [expr {round($::env(CLU_M6_BAND_PERIOD) * $dbu)}]
set band [expr {$period / 3}]

set reserved 0
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $period} {
  set low [expr {$y == [$core yMin] ? [$die yMin] : $y}]
  set top [expr {min($y + $band, [$die yMax])}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $top
  incr reserved [expr {$top - $low}]
}
if {$top < [$core yMax] && [$core yMax] < [$die yMax]} {
  odb::dbObstruction_create $block $m6 [$die xMin] [$core yMax] [$die xMax] [$die yMax]
  incr reserved [expr {[$die yMax] - [$core yMax]}]
}
utl::report "M6 bands: [expr {100.0 * $reserved / ([$die yMax] - [$die yMin])}]% of the M6 height kept for the top"
