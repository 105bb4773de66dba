# clock latency and skew, one corner
# a partition's registers lie behind the insertion delay of its view
# (max_clock_tree_path), so they are clocked at the pin's arrival plus that
foreach lib $::env(CLU_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
source $::env(CLU_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set view [open $::env(CLU_STRIPE_LIB)]
set text [read $view]
close $view
# a table by input slew gives its first entry, at the sharpest edge
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{[^\}]*?values\("([-0-9.]+)} $text -> insertion]} {
  error "no max_clock_tree_path on the clock pin of $::env(CLU_STRIPE_LIB)"
}

puts "clock report: [file tail $::env(ODB_FILE)], [file tail $::env(CLU_STRIPE_LIB)]"
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1

set mean [mean_clock_arrival clk]
puts [format "clk: mean arrival at the top's registers %.1f ps" $mean]
foreach pin [get_pins {u_stripe*/clk u_eqtab.u_table*.u_macro/clk}] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string match u_stripe* [get_full_name $pin]]} {
    set registers [expr {$arrival + $insertion}]
    puts [format "%s: pin %.1f ps, view insertion %.1f ps, registers %.1f ps, %+.1f ps from the mean" \
      [get_full_name $pin] $arrival $insertion $registers [expr {$registers - $mean}]]
  } else {
    puts [format "%s: pin %.1f ps, %+.1f ps from the mean" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
  }
}
