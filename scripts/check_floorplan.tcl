# floorplan and scan targets on a placed or routed layout
# environment: CHECK_DEF, CHECK_CONFIG (the level's config.mk), LEF_FILES
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "ok   $text"
}

# settings of the level
set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from $::env(CHECK_CONFIG)"
    return ""
  }
  return [dict get $settings $name]
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set level [$block getName]

# core
# the die less the level's core margins, because a DEF gives only rows, and
# the top's rows cover just its spine band
proc margin {axis} {
  global settings
  foreach name [list CLU_CORE_MARGIN_$axis CLU_CORE_MARGIN] {
    if {[dict exists $settings $name]} {
      return [dict get $settings $name]
    }
  }
  fail "setting CLU_CORE_MARGIN_$axis or CLU_CORE_MARGIN is missing from $::env(CHECK_CONFIG)"
  return 0
}
set margin_x [expr {round([margin X] * $dbu)}]
set margin_y [expr {round([margin Y] * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin_x}] [expr {[$die yMin] + $margin_y}] \
  [expr {[$die xMax] - $margin_x}] [expr {[$die yMax] - $margin_y}]

# utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
set target [setting CLU_UTILIZATION]
set band [setting CLU_UTILIZATION_BAND]

# the target is the routed figure; tree, repair and hold buffers add about
# 4% of cell area after placement, so a placed layout is not judged on it
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  if {abs($utilization - $target) > $band} {
    fail [format "utilization %.3f is outside %.2f +- %.2f" $utilization $target $band]
  } else {
    pass [format "utilization %.3f (target %.2f +- %.2f)" $utilization $target $band]
  }
} else {
  puts [format "note utilization %.3f at placement, judged on the routed layout only" $utilization]
}

# aspect ratio
set aspect [expr {double([$core dx]) / [$core dy]}]
set aspect_target [setting CLU_ASPECT]
if {abs($aspect - $aspect_target) > 0.1 * $aspect_target} {
  fail [format "core aspect %.3f is more than 10%% from %.2f" $aspect $aspect_target]
} else {
  pass [format "core aspect %.3f (target %.2f)" $aspect $aspect_target]
}

# macros
# placed and fixed, inside the core, and facing their pins to the logic as planned
set expected_orient [setting CLU_MACRO_ORIENT]
set halo [lindex [setting MACRO_PLACE_HALO] 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set wanted ""
  foreach {pattern orient} $expected_orient {
    if {[string match $pattern $name]} {
      set wanted $orient
      break
    }
  }
  if {$wanted == ""} {
    fail "macro $name matches no entry of CLU_MACRO_ORIENT"
  } elseif {[$inst getOrient] != $wanted} {
    fail "macro $name is [$inst getOrient], planned $wanted"
  } else {
    pass "macro $name $wanted"
  }

  # keep-out: a placement blockage covers the halo, and no cell stands in it
  set covered 0
  set margin [expr {round($halo * $dbu)}]
  set want_x0 [expr {max([$core xMin], [$box xMin] - $margin)}]
  set want_x1 [expr {min([$core xMax], [$box xMax] + $margin)}]
  set want_y0 [expr {max([$core yMin], [$box yMin] - $margin)}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $want_x0 && [$area xMax] >= $want_x1 && [$area yMin] <= $want_y0} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name has no keep-out of $halo um"
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] != "CORE" || [$other getPlacementStatus] == "NONE"} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - round($halo * $dbu) && [$cell xMin] < [$box xMax] + round($halo * $dbu)
        && [$cell yMax] > [$box yMin] - round($halo * $dbu) && [$cell yMin] < [$box yMax]} {
      if {![string match TAPCELL* [[$other getMaster] getName]]} {
        fail "cell [$other getName] stands in the keep-out of $name"
        break
      }
    }
  }
}

# pin sides
proc edge_of {bterm die} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      return inside
    }
  }
  return unplaced
}
set sides [setting CLU_PIN_SIDES]
set pin_layers {}
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [edge_of $bterm $die]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted == ""} {
    fail "pin $name matches no entry of CLU_PIN_SIDES"
    incr wrong
  } elseif {$edge != $wanted} {
    fail "pin $name is on the $edge edge, planned $wanted"
    incr wrong
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
if {$wrong == 0} {
  pass "pins on their planned edges"
}

# seam pins pair up at one height
if {$level == "clu_stripe"} {
  set unpaired 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match east_* $name]} {
      continue
    }
    set partner [$block findBTerm [string map {east_ west_} $name]]
    if {$partner == "NULL"} {
      fail "seam pin $name has no west_ partner"
      incr unpaired
      continue
    }
    set east_y [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]
    set west_y [[lindex [[lindex [$partner getBPins] 0] getBoxes] 0] yMin]
    if {$east_y != $west_y} {
      fail "seam pin $name and its west_ partner stand at different heights"
      incr unpaired
    }
  }
  if {$unpaired == 0} {
    pass "east_ and west_ pins pair at equal heights"
  }
}

# routing layers
set top_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
set limit [$tech findLayer [setting CLU_TOP_SIGNAL_LAYER]]
if {[$top_layer getRoutingLevel] > [$limit getRoutingLevel]} {
  fail "MAX_ROUTING_LAYER [$top_layer getName] is above the limit [$limit getName]"
} else {
  pass "signal routing up to [$top_layer getName] (limit [$limit getName])"
}
foreach layer_name [dict keys $pin_layers] {
  if {[[$tech findLayer $layer_name] getRoutingLevel] > [$limit getRoutingLevel]} {
    fail "pins on $layer_name, above the limit [$limit getName]"
  }
}

# signal wires, read from the DEF's NETS section, since the database's Tcl
# interface gives no wire shapes
set routed_above {}
set channel [open $::env(CHECK_DEF)]
set in_nets 0
set net_name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  regexp {^\s*-\s+(\S+)} $line -> net_name
  foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
      dict set routed_above $net_name $layer_name
    }
  }
}
close $channel
if {[dict size $routed_above] > 0} {
  dict for {name layer_name} [dict filter $routed_above key *] {
    fail "net $name is routed on $layer_name"
    break
  }
  fail "[dict size $routed_above] nets are routed above [$limit getName]"
}

# the M6 blockages and the scan chains are judged on the placed layout, since
# the routed DEF keeps no blockages and hold buffers sit on the scan hops
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
if {$routed} {
  puts "note M6 bands and scan chains are judged on the placed layout only"
} else {
  # M6 bands kept for the top
  if {$level == "clu_stripe"} {
    set m6 [$tech findLayer M6]
    set reserved 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] == $m6 && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
        incr reserved [$box getDY]
      }
    }
    set share [expr {double($reserved) / [$die dy]}]
    if {3 * $reserved < [$die dy]} {
      fail [format "M6 bands hold %.1f%% of the height, under a third" [expr {100 * $share}]]
    } else {
      pass [format "M6 bands hold %.1f%% of the height" [expr {100 * $share}]]
    }
    foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] != $m6} {
          continue
        }
        foreach obstruction [$block getObstructions] {
          set band [$obstruction getBBox]
          if {[$band getTechLayer] == $m6 && [$box yMax] > [$band yMin] && [$box yMin] < [$band yMax]} {
            fail "an M6 strap of [[$swire getNet] getName] crosses a band at y [expr {[$band yMin] / double($dbu)}]"
            break
          }
        }
      }
    }
  }

  # scan chains
  # each chain runs from scan_in[k] through scan flops only to scan_out[k],
  # and every scan flop is on exactly one chain
  set chains [setting CLU_SCAN_CHAINS]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  # the next scan input after a net, through buffers and inverters: a scan
  # flop's SI, a partition's scan_in[j], or the port scan_out[chain]
  proc next_in_chain {net chain} {
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] == "scan_out\[$chain\]"} {
          return out
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master_name] && $pin == "SI"} {
          return $inst
        }
        if {[$master getType] == "BLOCK" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          return [list $inst $index]
        }
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return ""
  }

  # partition chains
  # a chain crosses a partition from its scan_in[j] to its scan_out[j], and
  # each partition chain lies on exactly one chain of this level
  set partition_chains {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "BLOCK"} {
      continue
    }
    set count 0
    foreach mterm [$master getMTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$mterm getName] -> index]} {
        dict set partition_chains "[$inst getName] $index" 0
        incr count
      }
    }
    if {$count > 0 && $count != [setting CLU_STRIPE_SCAN_CHAINS]} {
      fail "[$inst getName] has $count scan inputs, planned [setting CLU_STRIPE_SCAN_CHAINS]"
    }
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$in == "NULL" || [$in getNet] == "NULL"} {
      fail "scan chain $chain has no connected scan_in port"
      continue
    }
    set net [$in getNet]
    set length 0
    set crossed {}
    set ended 0
    while {1} {
      set next [next_in_chain $net $chain]
      if {$next == "out"} {
        set ended 1
        break
      }
      if {[llength $next] == 2} {
        lassign $next inst index
        set key "[$inst getName] $index"
        if {[dict get $partition_chains $key]} {
          break
        }
        dict set partition_chains $key 1
        lappend crossed "[$inst getName] chain $index"
        set out [$inst findITerm "scan_out\[$index\]"]
        if {$out == "NULL" || [$out getNet] == "NULL"} {
          break
        }
        set net [$out getNet]
        continue
      }
      if {$next == "" || [dict get $flops [$next getName]]} {
        break
      }
      dict set flops [$next getName] 1
      incr length
      set net [[$next findITerm QN] getNet]
      if {$net == "NULL"} {
        break
      }
    }
    set through ""
    if {[llength $crossed] > 0} {
      set through ", through [join $crossed {, }]"
    }
    if {!$ended} {
      fail "scan chain $chain does not reach scan_out\[$chain\] after $length flops$through"
    } else {
      pass "scan chain $chain: $length flops$through"
    }
  }
  dict for {key used} $partition_chains {
    if {!$used} {
      fail "scan chain [lindex $key 1] of [lindex $key 0] is on no chain"
    }
  }
  set left [dict size [dict filter $flops value 0]]
  if {$left > 0} {
    fail "$left of [dict size $flops] scan flops are on no chain"
  }
}

if {[llength $failures] > 0} {
  puts "check_floorplan: $level FAILED, [llength $failures] findings"
  exit 1
}
puts "check_floorplan: $level passed"
