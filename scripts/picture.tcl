foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# about 800 pixels across the die, small enough for the README
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDefUnits]}]
save_image -resolution [expr {$width / 800.0}] $::env(IMAGE_FILE)
