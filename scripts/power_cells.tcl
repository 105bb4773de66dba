#!/usr/bin/env tclsh
# usage: power_cells.tcl OUTPUT.v CELL_MODELS.v
# The simulator leaves every cell that holds a specify block, or stands
# between celldefine marks, out of its activity file, and the power analysis
# needs each cell's own pins. This copy of the cell models drops both, with
# the gates that only feed the timing checks, and drives each delayed_ net of
# the checks straight from its pin, as the simulator does while they are off.

lassign $argv output source
if {$output eq "" || $source eq ""} {
  puts stderr "usage: power_cells.tcl OUTPUT.v CELL_MODELS.v"
  exit 2
}

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set result {}
set cells 0
set rewired 0
set delayed {}
set wired 0
set in_specify 0
set in_timing 0
foreach line $lines {
  if {[regexp {^\s*`(end)?celldefine\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*module\s+\w+} $line]} {
    incr cells
    set delayed {}
    set wired 0
  }
  if {[regexp {^\s*endspecify\s*$} $line]} {
    set in_specify 0
    foreach name [lsort -unique $delayed] {
      lappend result "\tassign delayed_$name = $name;"
    }
    if {[llength $delayed] > 0} {
      incr rewired
    }
    set wired 1
    continue
  }
  if {$in_specify} {
    continue
  }
  if {[regexp {^\s*specify\s*$} $line]} {
    set in_specify 1
    set in_timing 0
    continue
  }
  if {[regexp {^\s*// Timing\s*$} $line]} {
    set in_timing 1
  }
  if {$in_timing && [regexp {^\s*endmodule} $line]} {
    puts stderr "power_cells: a module ending at \"$line\" has timing gates and no specify block"
    exit 1
  }
  if {$in_timing} {
    continue
  }
  if {[regexp {^\s*wire\s} $line]} {
    foreach {match name} [regexp -all -inline {\mdelayed_([A-Za-z0-9]+)\M(?!_)} $line] {
      lappend delayed $name
    }
  }
  if {[regexp {^\s*endmodule} $line] && [llength $delayed] > 0 && !$wired} {
    puts stderr "power_cells: a module ending at \"$line\" has delayed nets and no specify block"
    exit 1
  }
  lappend result $line
}

if {$cells == 0 || $rewired == 0 || $in_specify} {
  puts stderr "power_cells: $cells cells, $rewired rewired, specify block open at the end: $in_specify"
  exit 1
}

set channel [open $output w]
puts $channel [join $result \n]
close $channel
puts "power_cells: $cells cells, $rewired with their delayed nets driven from the pins"
