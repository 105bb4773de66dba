name,figure,value
clu_stripe,bench_dense_cell_tile_cycles,6248
clu_stripe,bench_dense_pair_tile_cycles,7861
clu_stripe,bench_full_load_end_ns,41573
clu_stripe,bench_full_load_start_ns,71
clu_stripe,bench_idle_end_ns,72926
clu_stripe,bench_idle_start_ns,62501
clu_stripe,bench_lattice_tile_cycles,2190
clu_stripe,bench_quarter_load_end_ns,62501
clu_stripe,bench_quarter_load_start_ns,41652
clu_stripe,bench_tile_cycles,8340
clu_stripe,bench_tile_cycles_register,8340
clu_stripe,bench_workload_tiles,4
clu_stripe,bench_zigzag_tile_cycles,1632
clu_stripe,cell_area_um2,10908.7
clu_stripe,core_area_um2,29704.7
clu_stripe,die_area_um2,30469.6
clu_stripe,die_aspect,1.49924
clu_stripe,die_per_content,1.92549
clu_stripe,excepted_endpoints,0
clu_stripe,exceptions,3
clu_stripe,hold_slack_ns,0.012808
clu_stripe,period_ns,1.25
clu_stripe,power_mw,36.2796
clu_stripe,setup_slack_ns,0.061571
clu_stripe,synth_cells,56603
clu_stripe,timed_endpoints,90983
clu_stripe,wire_length_um,608436
clu_top,bench_dense_cell_tile_cycles,6248
clu_top,bench_dense_pair_tile_cycles,7861
clu_top,bench_full_load_end_ns,41573
clu_top,bench_full_load_start_ns,71
clu_top,bench_idle_end_ns,72926
clu_top,bench_idle_start_ns,62501
clu_top,bench_lattice_tile_cycles,2190
clu_top,bench_quarter_load_end_ns,62501
clu_top,bench_quarter_load_start_ns,41652
clu_top,bench_tile_cycles,8340
clu_top,bench_tile_cycles_register,8340
clu_top,bench_workload_tiles,4
clu_top,bench_zigzag_tile_cycles,1632
clu_top,cell_area_um2,6093.19
clu_top,core_area_um2,27811.4
clu_top,die_area_um2,168341
clu_top,excepted_endpoints,12
clu_top,exceptions,8
clu_top,hold_slack_ns,0.008912
clu_top,multicycles,3
clu_top,period_ns,1.25
clu_top,power_mw,153.194
clu_top,setup_slack_ns,0.022038
clu_top,synth_cells,24340
clu_top,timed_endpoints,49766
clu_top,wire_length_um,590096
