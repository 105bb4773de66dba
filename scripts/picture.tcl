foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# about 1,600 pixels across the die
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDefUnits]}]
save_image -resolution [expr {$width / 1600.0}] $::env(IMAGE_FILE)
