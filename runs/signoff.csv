name,figure,value
clu_stripe,cell_area_um2,6167.85
clu_stripe,core_area_um2,19664.7
clu_stripe,die_area_um2,20287.7
clu_stripe,excepted_endpoints,0
clu_stripe,exceptions,2
clu_stripe,hold_slack_ns,0.012081
clu_stripe,period_ns,1.25
clu_stripe,power_mw,33.3348
clu_stripe,setup_slack_ns,0.079669
clu_stripe,synth_cells,31902
clu_stripe,timed_endpoints,36270
clu_stripe,wire_length_um,366212
