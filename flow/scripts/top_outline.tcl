# top outline from the partition abstract and the table macro
source $::env(CLU_FLOW_SCRIPTS)/top_geometry.tcl

lassign $::top(core) x0 y0 x1 y1
set ::env(CORE_AREA) "[um $x0] [um $y0] [um $x1] [um $y1]"
lassign $::top(die) x0 y0 x1 y1
set ::env(DIE_AREA) "[um $x0] [um $y0] [um $x1] [um $y1]"
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report "top outline: channel [um $::top(channel)] um, partition pitch [um $::top(stripe_pitch)] um, spine band [um $::top(spine)] um"
utl::report "top outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
