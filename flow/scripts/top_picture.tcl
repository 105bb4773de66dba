# routed top for the documents
# the power straps and the partitions' obstructions would cover the spine
# cells, so the metal and cut layers stay hidden
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -resolution 0.6 {*}$options $::env(IMAGE_FILE)
