# top scan chains
# chain k = 4 s + m enters at scan_in[k], runs through chains 2 m and 2 m + 1
# of stripe s, then through the k-th of sixteen columns of equal count of the
# top's own flops (west to east), and leaves at scan_out[k]. The stripe comes
# first because its clock arrives after the spine's, so no hop launches from
# a late clock into an early one. In a column the chain walks down from the
# stripe in bands of rows, turning at each band.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(CLU_SCAN_CHAINS)
set stripe_chains $::env(CLU_STRIPE_SCAN_CHAINS)
set chains_per_stripe [expr {$chains / 4}]
set joined [expr {$stripe_chains / $chains_per_stripe}]
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set stripes {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] == "clu_stripe"} {
    lappend stripes [list [lindex [$inst getLocation] 0] $inst]
  } elseif {[string match SDF* [$master getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set stripes [lsort -integer -index 0 $stripes]
if {[llength $stripes] != 4 || [llength $flops] < $chains} {
  utl::error FLW 981 "top scan: [llength $stripes] stripes and [llength $flops] scan flops for $chains chains"
}

# moves a pin from whatever net it is on to another, and removes a tie cell
# that is left driving nothing
proc reconnect {term net} {
  set old [$term getNet]
  if {$old != "NULL"} {
    $term disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    } elseif {[llength [$old getBTerms]] + [llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    } elseif {[string match {scan_out\[*} [$old getName]]} {
      # a tie shared with constant register inputs stays, under a name of its
      # own, or the written netlist joins those inputs to the chain's output
      $old rename "[string map {[ _ ] {}} [$old getName]]_tie"
    }
  }
  $term connect $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc port_buffer {name x y} {
  set master [[ord::get_db] findMaster $::env(CLU_PORT_BUFFER)]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# bands of rows from north to south, west to east and back by turns
proc serpentine {column band} {
  set ordered {}
  set rows {}
  foreach flop $column {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set east 1
  foreach key [lsort -integer -decreasing [dict keys $rows]] {
    if {$east} {
      lappend ordered {*}[lsort -integer -index 0 [dict get $rows $key]]
    } else {
      lappend ordered {*}[lsort -integer -decreasing -index 0 [dict get $rows $key]]
    }
    set east [expr {!$east}]
  }
  return $ordered
}

set by_x [lsort -integer -index 0 $flops]
set total [llength $by_x]
set core [$block getCoreArea]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lindex $stripes [expr {$chain / $chains_per_stripe}] 1]
  set part [expr {$chain % $chains_per_stripe}]

  # scan_in[k] -> buffer -> stripe chains
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  if {$in_net == "NULL"} {
    set in_net [new_net "scan_in\[$chain\]"]
    $in_bterm connect $in_net
  }
  set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
  set buffer [port_buffer "scan_in_buffer_$chain" [$pin_box xMin] [$core yMin]]
  [$buffer findITerm A] connect $in_net
  set previous [new_net "scan_chain_${chain}_head"]
  [$buffer findITerm Y] connect $previous
  set length 0
  for {set link 0} {$link < $joined} {incr link} {
    set inner [expr {$part * $joined + $link}]
    reconnect [$stripe findITerm "scan_in\[$inner\]"] $previous
    set previous [new_net "scan_chain_${chain}_[$stripe getName]_$inner"]
    reconnect [$stripe findITerm "scan_out\[$inner\]"] $previous
  }

  # the column of top flops
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  foreach flop [serpentine [lrange $by_x $first $last] $band] {
    set inst [lindex $flop 2]
    reconnect [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [new_net "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    incr length
  }

  # last QN -> buffer -> scan_out[k]
  lassign [lindex $by_x $last] x y
  set buffer [port_buffer "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $previous
  set out_net [new_net "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $out_net
  reconnect [$block findBTerm "scan_out\[$chain\]"] $out_net
  lappend lengths "$chain: [$stripe getName] [expr {$part * $joined}]-[expr {($part + 1) * $joined - 1}] + $length"
}
global_connect

utl::report "top scan: $chains chains of stripe chains and top flops"
foreach line $lengths {
  utl::report "top scan: chain $line"
}
