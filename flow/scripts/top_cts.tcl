# tables off the clock nets
# the tree builder gathers every macro clock pin into one macro tree, which
# clocked the table macros far ahead of the spine registers that they talk
# to, so their clock pins wait here and join the register tree in
# top_cts_repair.tcl. The partitions' clock pins stay, as sinks whose
# insertion delay comes from the max_clock_tree_path arc of their views.
set block [ord::get_db_block]

set ::clu_table_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net == "NULL"} {
    utl::error FLW 1001 "top clock tree: [$inst getName]/clk is on no net"
  }
  lappend ::clu_table_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
  utl::report "top clock tree: [$inst getName]/clk taken off [$net getName] until the tree stands"
}
if {[llength $::clu_table_clocks] != 2} {
  utl::error FLW 1002 "top clock tree: [llength $::clu_table_clocks] table macros found, 2 expected"
}

# clock wires
# the platform estimates clock wires at 51 ohm/um, and the trunks run on M5
# with 19
set_wire_rc -clock -layer M5
