name,figure,value
clu_stripe,bench_dense_cell_tile_cycles,6442
clu_stripe,bench_dense_pair_tile_cycles,7999
clu_stripe,bench_full_load_end_ns,41778
clu_stripe,bench_full_load_start_ns,71
clu_stripe,bench_idle_end_ns,73243
clu_stripe,bench_idle_start_ns,62781
clu_stripe,bench_lattice_tile_cycles,2345
clu_stripe,bench_quarter_load_end_ns,62781
clu_stripe,bench_quarter_load_start_ns,41857
clu_stripe,bench_tile_cycles,8370
clu_stripe,bench_tile_cycles_register,8370
clu_stripe,bench_workload_tiles,4
clu_stripe,bench_zigzag_tile_cycles,1760
clu_stripe,cell_area_um2,8129.63
clu_stripe,core_area_um2,24606.1
clu_stripe,die_area_um2,25302.8
clu_stripe,die_aspect,1.50021
clu_stripe,die_per_content,1.93961
clu_stripe,excepted_endpoints,0
clu_stripe,exceptions,3
clu_stripe,hold_slack_ns,0.01057
clu_stripe,period_ns,1.25
clu_stripe,power_mw,34.5528
clu_stripe,setup_slack_ns,0.047939
clu_stripe,synth_cells,42791
clu_stripe,timed_endpoints,70997
clu_stripe,wire_length_um,442172
clu_top,bench_dense_cell_tile_cycles,6442
clu_top,bench_dense_pair_tile_cycles,7999
clu_top,bench_full_load_end_ns,41778
clu_top,bench_full_load_start_ns,71
clu_top,bench_idle_end_ns,73243
clu_top,bench_idle_start_ns,62781
clu_top,bench_lattice_tile_cycles,2345
clu_top,bench_quarter_load_end_ns,62781
clu_top,bench_quarter_load_start_ns,41857
clu_top,bench_tile_cycles,8370
clu_top,bench_tile_cycles_register,8370
clu_top,bench_workload_tiles,4
clu_top,bench_zigzag_tile_cycles,1760
clu_top,cell_area_um2,4381
clu_top,core_area_um2,25487.6
clu_top,die_area_um2,144073
clu_top,excepted_endpoints,12
clu_top,exceptions,8
clu_top,hold_slack_ns,0.010152
clu_top,multicycles,3
clu_top,period_ns,1.25
clu_top,power_mw,145.609
clu_top,setup_slack_ns,0.025294
clu_top,synth_cells,15290
clu_top,timed_endpoints,38384
clu_top,wire_length_um,445293
