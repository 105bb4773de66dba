# scan chains by location
# the flops are cut into CLU_SCAN_CHAINS columns of equal count; each chain
# climbs the west half of its column and comes back down the east half, so
# both ends lie near scan_in[k] and scan_out[k] on the south edge
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(CLU_SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 931 "scan stitch: [llength $flops] scan flops for $chains chains"
}

set buffer_master [$db findMaster $::env(CLU_PORT_BUFFER)]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 932 "scan stitch: no port $name"
  }
  return $bterm
}

# a buffer between each scan port and the chain, placed at the chain end
proc port_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set by_x [lsort -integer -index 0 $flops]
set total [llength $by_x]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set column [lrange $by_x $first $last]
  set middle [expr {[llength $column] / 2}]
  set up [lsort -integer -index 1 [lrange $column 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $column $middle end]]
  set order [concat $up $down]

  # scan_in[k] -> buffer -> first SI
  set in_bterm [port_net $block "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $in_net
  }
  lassign [lindex $order 0] x y
  set buffer [port_buffer $block $buffer_master "scan_in_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$buffer findITerm Y] connect $previous

  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # last QN -> buffer -> scan_out[k]; the tie that held the port low goes
  set out_bterm [port_net $block "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  if {$old_net != "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  } elseif {$old_net != "NULL" && [$old_net getName] == "scan_out\[$chain\]"} {
    # synthesis can share the port's tie with constant register inputs; the
    # net then stays, and it must not keep the port's name, or the written
    # netlist joins those inputs to the chain's output
    $old_net rename "scan_out_tie_$chain"
  }
  lassign [lindex $order end] x y
  set buffer [port_buffer $block $buffer_master "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $out_net
  $out_bterm connect $out_net
  lappend lengths [llength $order]
}

# the port buffers came after the grid
global_connect

utl::report "scan stitch: $chains chains of [join $lengths {, }] flops"
