#!/usr/bin/env tclsh
# usage: power_runs.tcl windows REFERENCE.log EXIT_STATUS WINDOWS.tcl
#        power_runs.tcl get WINDOWS.tcl WINDOW KEY
#        power_runs.tcl compare REFERENCE.log WINDOW.log EXIT_STATUS

proc lines_of {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# what the testbench itself printed, in order
proc bench_lines {lines} {
  set kept {}
  foreach line $lines {
    if {[regexp {^(\[\d+\] |FIGURE |ERROR|BENCH |errors: )} $line]} {
      lappend kept $line
    }
  }
  return $kept
}

proc stop {text} {
  puts stderr "power runs: $text"
  exit 1
}

lassign $argv command
switch -- $command {
  windows {
    lassign $argv command log status output
    set lines [lines_of $log]

    # the run must be right in every respect but the tile budget, which is
    # a target of its own and listed apart
    set misses 0
    set figures {}
    foreach line $lines {
      if {[regexp {^FIGURE (\S+) (-?\d+)$} $line -> name value]} {
        dict set figures $name $value
      } elseif {[regexp {^\[\d+\] ERROR MISS workload tile \d+ took \d+ cycles, budget \d+$} $line]} {
        incr misses
      } elseif {[regexp {^\[\d+\] ERROR } $line]} {
        stop "the workload run failed on the netlist: $line"
      }
    }
    set summary [lsearch -inline -regexp $lines {^errors: bench}]
    if {![regexp {^errors: bench (\d+), result stream (\d+), register port (\d+)$} $summary -> bench results registers]} {
      stop "the workload run on the netlist did not finish (no error summary in $log)"
    }
    if {$bench != $misses || $results != 0 || $registers != 0} {
      stop "the workload run failed on the netlist: $summary"
    }
    set verdict [lsearch -inline -regexp $lines {^BENCH (PASS|FAIL)$}]
    if {($misses == 0 && ($verdict ne "BENCH PASS" || $status != 0)) || ($misses > 0 && $verdict ne "BENCH FAIL")} {
      stop "the workload run ended with '$verdict', exit status $status, and $misses tile budget misses"
    }

    set windows {}
    foreach {window figure} {full full_load quarter quarter_load idle idle} {
      foreach edge {start end} {
        if {![dict exists $figures ${figure}_${edge}_ns]} {
          stop "the workload run printed no ${figure}_${edge}_ns"
        }
        dict set windows $window ${edge}_ns [dict get $figures ${figure}_${edge}_ns]
      }
      if {[dict get $windows $window end_ns] <= [dict get $windows $window start_ns]} {
        stop "the $window window is empty"
      }
    }
    foreach name {tile_cycles workload_tiles} {
      if {![dict exists $figures $name]} {
        stop "the workload run printed no $name"
      }
      dict set windows run $name [dict get $figures $name]
    }
    dict set windows run tile_budget_misses $misses
    set channel [open $output w]
    dict for {window values} $windows {
      puts $channel [list $window $values]
    }
    close $channel
    dict for {window values} $windows {
      puts "power runs: $window $values"
    }
  }
  get {
    lassign $argv command file window key
    set windows [join [lines_of $file]]
    puts [dict get $windows $window $key]
  }
  compare {
    lassign $argv command reference log status
    set lines [lines_of $log]
    if {$status != 0 || [lsearch -regexp $lines {^power window: stopped at }] < 0} {
      stop "$log: the run did not end at its window's end (exit status $status)"
    }
    set window [bench_lines $lines]
    set whole [bench_lines [lines_of $reference]]
    if {[llength $window] == 0 || [lrange $whole 0 [llength $window]-1] ne $window} {
      stop "$log: the testbench output differs from the whole run's"
    }
    puts "power runs: $log follows the whole run for [llength $window] lines"
  }
  default {
    stop "unknown command '$command'"
  }
}
