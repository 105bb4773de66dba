# usage: CLU_MODE=func|shift|capture CLU_CORNER=slow|fast sta -no_splash -exit scripts/flat_timing.tcl
# optional: CLU_TOP_NETLIST, CLU_TOP_SPEF, CLU_STRIPE_NETLIST, CLU_STRIPE_SPEF,
# CLU_STRIPE_SPEF_<instance> for one stripe copy, CLU_FLAT_REPORTS

set problems {}

proc problem {text} {
  lappend ::problems $text
  if {[llength $::problems] <= 40} {
    puts "flat_timing: $text"
  }
}

proc finish {} {
  if {[llength $::problems] > 0} {
    if {[llength $::problems] > 40} {
      puts "flat_timing: [expr {[llength $::problems] - 40}] more problems not printed"
    }
    puts "FLAT TIMING FAIL: [llength $::problems] problems"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    problem "missing file $path"
    finish
  }
  return $path
}

# inputs

set corner [setting CLU_CORNER ""]
if {![dict exists {slow SS fast FF} $corner]} {
  problem "CLU_CORNER must be slow or fast, not '$corner'"
  finish
}
set corner_tag [dict get {slow SS fast FF} $corner]
set mode [setting CLU_MODE ""]
if {$mode ni {func shift capture}} {
  problem "CLU_MODE must be func, shift or capture, not '$mode'"
  finish
}

set top_netlist [need_file [setting CLU_TOP_NETLIST build/signoff/clu_top/layout/final.v]]
set top_spef [need_file [setting CLU_TOP_SPEF build/signoff/clu_top/parasitics/$corner_tag.spef]]
set stripe_netlist [need_file [setting CLU_STRIPE_NETLIST build/signoff/clu_stripe/layout/final.v]]
set stripe_spef [setting CLU_STRIPE_SPEF build/signoff/clu_stripe/parasitics/$corner_tag.spef]
set report_dir [setting CLU_FLAT_REPORTS build/flat_timing/$mode/$corner]
file mkdir $report_dir

# libraries
# the macros have a typical view only, which both corners take

# The clock gate's clock arcs carry a condition on its enables, so with
# scan_en held high the timer passes no clock edge through any gate and the
# registers behind them go untimed. The flops' library is read from a copy
# without that condition, in every mode alike.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
proc unconditioned_gates {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set stripped [string map [list $::gate_condition ""] $text]
  if {[string length $stripped] == [string length $text]} {
    problem "no conditioned clock gate arc in $path"
  }
  set copy $::report_dir/liberty/[file tail $path]
  set channel [open $copy w]
  puts -nonewline $channel $stripped
  close $channel
  return $copy
}
file mkdir $report_dir/liberty

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [need_file $kit/asap7sc7p5t_[format $family $vt $corner_tag]]
  }
  read_liberty [unconditioned_gates [need_file $kit/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib]]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty [need_file $kit/$macro.lib]
}

# netlists, linked flat

read_verilog $stripe_netlist
read_verilog $top_netlist
link_design clu_top

set stripes [get_cells -filter "ref_name == clu_stripe" *]
if {[llength $stripes] != 4} {
  problem "expected four clu_stripe instances, found [llength $stripes]"
  finish
}

# parasitics
# the top's SPEF goes first: a stripe's SPEF read with -path joins its port
# nets onto the top's nets, which a later top SPEF would replace

read_spef $top_spef
foreach stripe $stripes {
  set instance [get_full_name $stripe]
  read_spef -path $instance [need_file [setting CLU_STRIPE_SPEF_$instance $stripe_spef]]
}

# constraints
# the SDC sets its loads before it asks for the mean clock arrival, so the
# parasitics can be read first and stay as read; scan_en is held at 0 in func
# and timed in shift and capture as in sign-off, not left free in func as the
# flow leaves it

unset -nocomplain ::env(CLU_SCAN_FREE)
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival at the top's own
# registers, which is the mean that the top's sign-off and its hand-off
# constraints take with the partitions as timing models. Read flat, the
# partitions' registers would join that mean and move the reference about
# 20 ps later at the slow corner, so the SDC is read from a run-time copy that
# takes the mean over the top's registers alone.
set partition_prefixes [lmap stripe $stripes {string cat [get_full_name $stripe] /}]
proc in_partition {pin} {
  set name [get_full_name $pin]
  foreach prefix $::partition_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    return [list -clock $name]
  }
  set own {}
  set all {}
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    lappend all $time
    if {![in_partition $pin]} {
      dict set own $pin $time
    }
  }
  if {[dict size $own] == 0} {
    problem "clock $name reaches no register of the top"
    return [list -clock $name]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
  set ranked [lmap {pin time} $own {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
  lappend ::references [format "%s reference %s at %.2f ps, top mean %.2f ps over %d registers, all %.2f ps over %d" \
    $name $label [expr {[dict get $own $pin] * 1e12}] [expr {$mean * 1e12}] [dict size $own] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all] * 1e12}] [llength $all]]
  return [list -clock $name -reference_pin $pin]
}

set references {}
set channel [open [need_file constraints/clu_top_$mode.sdc]]
set constraints [read $channel]
close $channel
set budget_count [regsub -all {\[at_mean_arrival } $constraints {[top_mean_arrival } constraints]
if {$budget_count == 0} {
  problem "constraints/clu_top_$mode.sdc takes no port budget from the mean clock arrival"
}
set channel [open $report_dir/clu_top_$mode.sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $report_dir/clu_top_$mode.sdc
foreach reference $references {
  puts "flat $mode $corner $reference"
}

# annotation
# a driver with no load, or one held constant by ties and case analysis,
# carries no transition and needs no parasitics

# the reports escape brackets only where they belong to a name, not a bus
proc pin_named {name} {
  set pattern $name
  if {[string first "\\" $name] < 0} {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  }
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {[llength $pin] != 1 || [string map {\\ {}} [get_full_name $pin]] ne [string map {\\ {}} $name]} {
    return ""
  }
  return $pin
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# an unconnected port's net comes back as the name NULL
proc unloaded {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $loads] + [llength $ports] == 0}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open $report_dir/annotation.rpt w]
puts $channel $annotation
close $channel

set section ""
set quiet_drivers 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [pin_named $name]
    if {$pin eq ""} {
      problem "unannotated driver $name not found in the netlist"
    } elseif {[unloaded $pin] || [constant $pin]} {
      incr quiet_drivers
    } else {
      problem "unannotated net at driver $name"
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    problem "partially annotated net at driver $name"
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    continue
  } else {
    problem "unparsed line of the annotation report: $line"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
  problem "the annotation report gives no counts"
}

# endpoints
# registers behind the tied edge ports (west of stripe 0, east of stripe 3)
# have their clocks gated off for good, and what only they reach is never
# timed; every other unconstrained endpoint fails

proc clock_held {instance} {
  set clock_pins [get_pins -quiet -of_objects $instance -filter "direction == input && is_clock"]
  if {[llength $clock_pins] == 0} {
    return 0
  }
  foreach pin $clock_pins {
    if {![constant $pin]} {
      return 0
    }
  }
  return 1
}

proc held_endpoint {pin} {
  if {[constant $pin]} {
    return 1
  }
  set instance [get_cells -quiet -of_objects $pin]
  if {$instance ne "" && [clock_held $instance]} {
    return 1
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    if {[constant $start]} {
      continue
    }
    set source [get_cells -quiet -of_objects $start]
    if {$source eq "" || ![clock_held $source]} {
      return 0
    }
  }
  return 1
}

proc clock_port {pin} {
  foreach clock [all_clocks] {
    if {[lsearch -exact [get_full_name [get_property $clock sources]] [get_full_name $pin]] >= 0} {
      return 1
    }
  }
  return 0
}

with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints -generated_clocks \
                                        -loops -no_clock -multiple_clock }
set channel [open $report_dir/check_setup.rpt w]
puts $channel $setup_check
close $channel

set held_endpoints 0
set section ""
foreach line [split $setup_check \n] {
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line]} {
    set section endpoints
  } elseif {$section eq "endpoints" && [regexp {^  (\S+)$} $line -> name]} {
    set pin [pin_named $name]
    if {$pin eq ""} {
      problem "unconstrained endpoint $name not found in the netlist"
    } elseif {[clock_port $pin] || [held_endpoint $pin]} {
      incr held_endpoints
    } else {
      problem "unconstrained endpoint $name"
    }
  } else {
    set section other
    problem "check_setup: $line"
  }
}

# slack

set results {}
foreach {side name} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts [format "flat %s %s %s: WNS %.2f ps, TNS %.2f ps" $mode $corner $name $wns $tns]
  lappend results $name $wns $tns
  if {$wns < 0} {
    problem [format "%s slack %.2f ps in %s at the %s corner" $name $wns $mode $corner]
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input fanout} \
    -digits 2 > $report_dir/$name.rpt
}

# margin at the partition boundary
# every port of a stripe has a buffer or a register next to its pin, so the
# worst slack through the leaf pins on the port's net inside the stripe is
# the worst slack of the paths that cross the port; inputs that nothing
# inside reads are counted, and an output with no driver fails

proc boundary_class {port direction} {
  if {[string match spn_* $port]} {
    return spine_$direction
  }
  if {[string match east_* $port] || [string match west_* $port]} {
    return seam_$direction
  }
  return test_$direction
}

set boundary {}
set unread_ports 0
foreach stripe $stripes {
  set instance [get_full_name $stripe]
  foreach pin [get_pins -of_objects $stripe] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set class [boundary_class $port $direction]
    set net [get_nets -quiet $instance/$port]
    set leaves 0
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} {
        continue
      }
      incr leaves
      foreach {side property} {hold slack_min setup slack_max} {
        set slack [get_property $leaf $property]
        if {$slack eq "INF"} {
          continue
        }
        set key [list $class $side]
        if {![dict exists $boundary $key] || $slack < [lindex [dict get $boundary $key] 0]} {
          dict set boundary $key [list $slack [get_full_name $pin]]
        }
      }
    }
    if {$leaves == 0 && $direction eq "input"} {
      incr unread_ports
    } elseif {$leaves == 0} {
      problem "no driver behind the partition output [get_full_name $pin]"
    }
  }
}

set channel [open $report_dir/summary.txt w]
foreach {name wns tns} $results {
  puts $channel [format "%s %s %s wns_ps %.2f tns_ps %.2f" $mode $corner $name $wns $tns]
}
foreach key [lsort [dict keys $boundary]] {
  lassign $key class side
  lassign [dict get $boundary $key] slack pin
  puts $channel [format "%s %s boundary %s %s_ps %.2f at %s" $mode $corner $class $side $slack $pin]
}
foreach reference $references {
  puts $channel "$mode $corner $reference"
}
puts $channel "$mode $corner unloaded_or_constant_drivers $quiet_drivers"
puts $channel "$mode $corner tied_off_endpoints $held_endpoints"
puts $channel "$mode $corner unread_partition_inputs $unread_ports"
close $channel

finish
