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
clu_top,bench_deferred_cells_tile_cycles,8424
clu_top,bench_dense_cell_tile_cycles,6247
clu_top,bench_dense_pair_tile_cycles,7860
clu_top,bench_full_load_end_ns,41572
clu_top,bench_full_load_start_ns,71
clu_top,bench_idle_end_ns,72922
clu_top,bench_idle_start_ns,62498
clu_top,bench_largest_cell_tile_cycles,8369
clu_top,bench_lattice_tile_cycles,2193
clu_top,bench_long_inner_seam_tile_cycles,8367
clu_top,bench_long_inner_tile_cycles,8350
clu_top,bench_quarter_load_end_ns,62498
clu_top,bench_quarter_load_start_ns,41652
clu_top,bench_root_query_tile_cycles,8409
clu_top,bench_seam_row_end_tile_cycles,8392
clu_top,bench_short_list_tile_cycles,8369
clu_top,bench_stripe_cell_tile_cycles,8369
clu_top,bench_tile_cycles,8339
clu_top,bench_tile_cycles_register,8339
clu_top,bench_workload_tiles,4
clu_top,bench_zigzag_full_tile_cycles,8372
clu_top,bench_zigzag_tile_cycles,1640
clu_top,cell_area_um2,4278.37
clu_top,core_area_um2,27811.4
clu_top,die_area_um2,168341
clu_top,excepted_endpoints,12
clu_top,exceptions,8
clu_top,hold_slack_ns,0.00811
clu_top,multicycles,3
clu_top,period_ns,1.25
clu_top,power_mw,151.933
clu_top,setup_slack_ns,0.005036
clu_top,synth_cells,15541
clu_top,timed_endpoints,38528
clu_top,wire_length_um,464104
