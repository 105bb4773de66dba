foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_IN)
link_design $::env(DESIGN_NAME)

# outputs that the reference leaves out
set block [ord::get_db_block]
set removed 0
foreach port $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
if {$removed == 0} {
  utl::error FLW 951 "no port named $::env(REMOVE_PORTS)"
}
utl::report "$removed port bits removed"

write_verilog $::env(NETLIST_OUT)
