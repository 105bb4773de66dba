# gatesyn tools/synth.tcl
# inputs come from the environment that tools/flow.mk sets

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# slow corner libraries
# LVT and RVT by default; SLVT only when SYNTH_VT names it
set vt_tags {}
foreach vt $::env(SYNTH_VT) {
  lappend vt_tags [dict get {LVT L RVT R SLVT SL} $vt]
}
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty {*}$cell_libs
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro_lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# cells barred
# every flop must have a scan twin for the swap after the floorplan, so the
# Q-output DFFHQx4 (no SDFH twin) and the asynchronous flop stay out
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* ICGx*DC_*}
if {[lsearch $::env(SYNTH_VT) SLVT] >= 0} {
  set_layout_estimate -figures {leak_price 0.25}
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(NUM_CORES)

# design
set read_args {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend read_args -parameter $parameter
}
foreach macro $::env(SYNTH_BLACKBOXES) {
  lappend read_args -blackbox $macro
}
read_rtl -top $top {*}$read_args {*}$::env(SYNTH_RTL_FILES)

# registers as written
# registers stay one to one with the source so that the sign-off RTL check
# and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# clock gating
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 1

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv
