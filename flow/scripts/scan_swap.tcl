# scan flops
# every flop becomes its scan twin (DFFHQNxN -> SDFHxN, DFFLQNxN -> SDFLxN);
# the stock scan insertion crashes on this kit, so the swap is done in the
# database. SE goes to scan_en, SI to the flop's own output until the chains
# are stitched after global placement. Clock gates get scan_en on SE too.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  utl::error FLW 921 "scan swap: the scan_en port drives no net"
}

set swapped 0
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[string match ICG* $master_name]} {
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $scan_enable
    incr gates
    continue
  }

  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin == "NULL"} {
    utl::error FLW 922 "scan swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set hold_net [dict get $nets QN]
  if {$hold_net == "NULL"} {
    set hold_net [dict get $nets D]
  }
  [$scan_flop findITerm SI] connect $hold_net
  if {$status != "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# no plain flop may remain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK" && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 923 "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::report "scan swap: $swapped flops swapped, $gates clock gates tied to scan_en"
