# environment: CHECK_DEF, LEF_FILES, LIB_FILES (slow corner), SDC_FILES, CHECK_CONFIG (the level's config.mk)
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}
proc pass {text} {
  puts "ok   $text"
}
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc some {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text ", ..."
  }
  return $text
}

set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set level [$block getName]

# constraints
# every message from reading the constraints fails, a missing object above all
foreach sdc $::env(SDC_FILES) {
  set messages ""
  if {[catch {tee -variable messages -quiet [list read_sdc $sdc]} error]} {
    fail "$sdc does not read: $error"
  }
  set found 0
  foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      fail "$sdc: $line"
      incr found
    }
  }
  if {$found == 0} {
    pass "$sdc reads without warnings"
  }
}

# unconstrained endpoints, unclocked registers, missing port delays, loops
# an output port that carries a generated clock (the forwarded lite_clk) is
# a clock, not a data endpoint, so it is left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]] > 0} {
      lappend clock_ports $name
    }
  }
}
set report ""
tee -variable report -quiet {check_setup -verbose}
set findings {}
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    lappend findings $text {}
  } elseif {[string trim $line] != "" && [llength $findings] > 0} {
    lset findings end [concat [lindex $findings end] [list [string trim $line]]]
  } elseif {[string trim $line] != ""} {
    fail "check_setup: $line"
  }
}
foreach {finding items} $findings {
  set judged {}
  foreach item $items {
    if {$item ni $clock_ports} {
      lappend judged $item
    }
  }
  if {[llength $items] == 0 || [llength $judged] > 0} {
    fail "check_setup: $finding ([some $judged])"
  } else {
    puts "note check_setup: $finding ([some $items]), a clock output"
  }
}
if {[llength $findings] == 0} {
  pass "check_setup finds no unconstrained endpoint, unclocked register or missing port delay"
}

# core
# the die less the level's core margins, since the top's rows cover only its spine band
proc margin {axis} {
  global settings
  foreach name [list CLU_CORE_MARGIN_$axis CLU_CORE_MARGIN] {
    if {[dict exists $settings $name]} {
      return [dict get $settings $name]
    }
  }
  fail "$::env(CHECK_CONFIG) sets no core margin for $axis"
  return 0
}
set die [$block getDieArea]
set margin_x [expr {round([margin X] * $dbu)}]
set margin_y [expr {round([margin Y] * $dbu)}]
set core_x0 [expr {[$die xMin] + $margin_x}]
set core_y0 [expr {[$die yMin] + $margin_y}]
set core_x1 [expr {[$die xMax] - $margin_x}]
set core_y1 [expr {[$die yMax] - $margin_y}]

# placement status
set unplaced {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [plain [$inst getName]]
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros $inst $corners
  } else {
    lappend cells $inst $corners
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] instances are not placed ([some $unplaced])"
} else {
  pass "all [llength [$block getInsts]] instances are placed"
}

# macros
if {![$tech hasManufacturingGrid]} {
  fail "the technology has no manufacturing grid"
  set grid 1
} else {
  set grid [$tech getManufacturingGrid]
}
foreach {inst corners} $macros {
  set name [plain [$inst getName]]
  lassign $corners x0 y0 x1 y1
  set legal 1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail [format "macro %s at (%.3f %.3f) (%.3f %.3f) lies outside the core (%.3f %.3f) (%.3f %.3f)" $name \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]
    set legal 0
  }
  foreach coordinate $corners {
    if {$coordinate % $grid != 0} {
      fail "macro $name has an edge at [expr {$coordinate / double($dbu)}] um, off the [expr {$grid / double($dbu)}] um manufacturing grid"
      set legal 0
      break
    }
  }
  set covered {}
  foreach {other box} [concat $macros $cells] {
    lassign $box u0 v0 u1 v1
    if {$other != $inst && $u0 < $x1 && $u1 > $x0 && $v0 < $y1 && $v1 > $y0} {
      lappend covered [plain [$other getName]]
    }
  }
  if {[llength $covered] > 0} {
    fail "macro $name overlaps [llength $covered] instances ([some $covered])"
    set legal 0
  }
  if {$legal} {
    pass "macro $name inside the core, on the grid, overlapping nothing"
  }
}

# supplies
# every power pin on VDD and every ground pin on VSS, macros included
set supply_net(POWER) VDD
set supply_net(GROUND) VSS
foreach type {POWER GROUND} {
  set net [$block findNet $supply_net($type)]
  if {$net == "NULL" || [$net getSigType] != $type} {
    fail "the design has no $type net $supply_net($type)"
  }
}
set supply_pins {}
set unsupplied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_pins $master_name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend pins [$mterm getName] [$mterm getSigType]
      }
    }
    dict set supply_pins $master_name $pins
  }
  set pins [dict get $supply_pins $master_name]
  if {[llength $pins] == 0} {
    lappend unsupplied "[plain [$inst getName]] (master $master_name has no supply pin)"
  }
  foreach {pin type} $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" || [$net getName] != $supply_net($type)} {
      lappend unsupplied "[plain [$inst getName]]/$pin"
    }
  }
}
if {[llength $unsupplied] > 0} {
  fail "[llength $unsupplied] supply pins are not on VDD or VSS ([some $unsupplied])"
} else {
  pass "every supply pin is on VDD or VSS"
}
foreach net {VDD VSS} {
  set report ""
  set status [catch {tee -variable report -quiet [list check_power_grid -net $net]} error]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $report]
  if {$status != 0} {
    lappend problems $error
  }
  if {[llength $problems] > 0} {
    fail "check_power_grid -net $net: [join $problems { }]"
  } else {
    pass "check_power_grid -net $net"
  }
}

if {$failures > 0} {
  puts "check_placed: $level FAILED, $failures findings"
  exit 1
}
puts "check_placed: $level passed"
