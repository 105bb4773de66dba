# stripe regions
# each stripe's port registers go in a strip of rows under its south pins.
# Only registers join a region, because synthesis leaves the gates between
# them unnamed. Whole spine units get no region: the placer keeps every
# other cell out of a region, which pushed their gates far from their
# registers, so the units follow their pins and nets.
source $::env(CLU_FLOW_SCRIPTS)/top_geometry.tcl
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] == "CORE" && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# registers on a net, through at most one buffer or inverter
proc registers_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] || [$other isInputSignal]} {
          set next [$other getNet]
          if {$next != "NULL" && $next != $net} {
            foreach far [$next getITerms] {
              if {[is_register [$far getInst]]} {
                lappend found [$far getInst]
              }
            }
          }
        }
      }
    }
  }
  return $found
}

proc add_region {name box members} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set capacity [expr {double($x1 - $x0) * ($y1 - $y0) * $::env(CLU_REGION_DENSITY)}]
  if {[cell_area $members] > $capacity} {
    utl::error FLW 971 "top regions: $name needs [format %.0f [expr {[cell_area $members] / $capacity * 100}]]% of its box"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report [format "top regions: %s, %d registers, %.1f um2 in %s to %s um" $name [llength $members] \
    [expr {[cell_area $members] / $::top(dbu) / $::top(dbu)}] "[um $x0] [um $y0]" "[um $x1] [um $y1]"]
}

# rows needed for an area at the region density over a width
proc rows_for {area width} {
  set rows [expr {int(ceil($area / $::env(CLU_REGION_DENSITY) / $width / $::top(row)))}]
  return [expr {max(4, $rows) * $::top(row)}]
}

# stripe membership
# a register that meets the pins of more than one stripe stays in the spine
set stripes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "clu_stripe"} {
    lappend stripes [list [lindex [$inst getLocation] 0] $inst]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set owner {}
for {set index 0} {$index < 4} {incr index} {
  set stripe [lindex $stripes $index 1]
  foreach iterm [$stripe getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach inst [registers_on $net] {
      dict lappend owner [$inst getName] $index
    }
  }
}
for {set index 0} {$index < 4} {incr index} {
  set members($index) {}
}
set unfenced $::env(CLU_UNFENCED_REGISTERS)
dict for {name indices} $owner {
  set indices [lsort -unique $indices]
  set free 0
  foreach pattern $unfenced {
    if {[string match $pattern $name]} {
      set free 1
    }
  }
  if {[llength $indices] == 1 && !$free} {
    lappend members($indices) [$block findInst $name]
  }
}

# strips
for {set index 0} {$index < 4} {incr index} {
  lassign [lindex $::top(stripes) $index] x0 y0 x1 y1
  set top [expr {$y0 - $::top(halo_y)}]
  set top [expr {[lindex $::top(core) 1] + ($top - [lindex $::top(core) 1]) / $row * $row}]
  set bottom [expr {$top - [rows_for [cell_area $members($index)] [expr {$x1 - $x0}]]}]
  add_region stripe$index [list $x0 $bottom $x1 $top] $members($index)
}
