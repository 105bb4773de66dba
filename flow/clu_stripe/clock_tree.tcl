# memory clocks off the tree
# the tree builder would give the memories a branch of their own, clocked well
# ahead of the registers around them; clock_repair.tcl hangs each one on the
# register tree once it is built
set ::memory_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter is_memory] -filter "direction == input && is_clock"] {
  set root [get_full_name [get_nets -of_objects $pin]]
  set iterm [sta::sta_to_db_pin $pin]
  lappend ::memory_clock_pins [list [get_full_name $pin] $iterm $root]
  $iterm disconnect
}
utl::report "clock tree: [llength $::memory_clock_pins] memory clock pins taken off the tree"

# clock wires
# the tree is routed on M4 to M6, so its estimate takes M5 rather than the
# platform's clock value, which is nearly three times M5's resistance
set_wire_rc -clock -layer M5

# buffers, clusters and slew
# a leaf spanning 41 um behind a clock gate estimated well at the tree and
# reached 65 ps of slew at the typical corner once routed, so leaf clusters
# are held to CLU_CLOCK_CLUSTER_SPAN
set_cts_config -buf_list $::env(CLU_CLOCK_BUFFERS) -root_buf $::env(CLU_CLOCK_ROOT_BUFFER) \
  -sink_clustering_max_diameter $::env(CLU_CLOCK_CLUSTER_SPAN)
set_max_transition -clock_path $::env(CLU_CLOCK_SLEW) [all_clocks]
