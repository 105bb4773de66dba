name,figure,value
clu_stripe,bench_bank_band_tile_cycles,8506
clu_stripe,bench_deferred_cells_tile_cycles,8175
clu_stripe,bench_dense_cell_tile_cycles,6248
clu_stripe,bench_dense_pair_tile_cycles,7861
clu_stripe,bench_early_hit_job_tile_cycles,8375
clu_stripe,bench_early_hit_tile_cycles,5680
clu_stripe,bench_flagged_cell_tile_cycles,6448
clu_stripe,bench_full_load_end_ns,41511
clu_stripe,bench_full_load_start_ns,71
clu_stripe,bench_idle_end_ns,72800
clu_stripe,bench_idle_start_ns,62396
clu_stripe,bench_largest_cell_tile_cycles,8370
clu_stripe,bench_late_job_tile_cycles,8445
clu_stripe,bench_late_seam_pairs_tile_cycles,8335
clu_stripe,bench_lattice_tile_cycles,2173
clu_stripe,bench_long_inner_seam_tile_cycles,8400
clu_stripe,bench_long_inner_tile_cycles,8367
clu_stripe,bench_quarter_load_end_ns,62396
clu_stripe,bench_quarter_load_start_ns,41589
clu_stripe,bench_relinked_seam_tile_cycles,641
clu_stripe,bench_root_query_tile_cycles,8387
clu_stripe,bench_seam_row_end_tile_cycles,8483
clu_stripe,bench_seam_streams_tile_cycles,7899
clu_stripe,bench_short_list_tile_cycles,8363
clu_stripe,bench_stripe_cell_tile_cycles,8363
clu_stripe,bench_tile_cycles,8323
clu_stripe,bench_tile_cycles_register,8323
clu_stripe,bench_workload_tiles,4
clu_stripe,bench_zigzag_full_tile_cycles,8366
clu_stripe,bench_zigzag_tile_cycles,1632
clu_stripe,cell_area_um2,11861.1
clu_stripe,core_area_um2,31564.3
clu_stripe,die_area_um2,32352.7
clu_stripe,die_aspect,1.49963
clu_stripe,die_per_content,1.92842
clu_stripe,excepted_endpoints,0
clu_stripe,exceptions,1
clu_stripe,hold_slack_ns,0.011021
clu_stripe,period_ns,1.25
clu_stripe,power_mw,37.0757
clu_stripe,setup_slack_ns,0.05338
clu_stripe,synth_cells,63449
clu_stripe,timed_endpoints,128457
clu_stripe,wire_length_um,640229
clu_top,bench_bank_band_tile_cycles,8506
clu_top,bench_deferred_cells_tile_cycles,8175
clu_top,bench_dense_cell_tile_cycles,6248
clu_top,bench_dense_pair_tile_cycles,7861
clu_top,bench_early_hit_job_tile_cycles,8375
clu_top,bench_early_hit_tile_cycles,5680
clu_top,bench_flagged_cell_tile_cycles,6448
clu_top,bench_full_load_end_ns,41511
clu_top,bench_full_load_start_ns,71
clu_top,bench_idle_end_ns,72800
clu_top,bench_idle_start_ns,62396
clu_top,bench_largest_cell_tile_cycles,8370
clu_top,bench_late_job_tile_cycles,8445
clu_top,bench_late_seam_pairs_tile_cycles,8335
clu_top,bench_lattice_tile_cycles,2173
clu_top,bench_long_inner_seam_tile_cycles,8400
clu_top,bench_long_inner_tile_cycles,8367
clu_top,bench_quarter_load_end_ns,62396
clu_top,bench_quarter_load_start_ns,41589
clu_top,bench_relinked_seam_tile_cycles,641
clu_top,bench_root_query_tile_cycles,8387
clu_top,bench_seam_row_end_tile_cycles,8483
clu_top,bench_seam_streams_tile_cycles,7899
clu_top,bench_short_list_tile_cycles,8363
clu_top,bench_stripe_cell_tile_cycles,8363
clu_top,bench_tile_cycles,8323
clu_top,bench_tile_cycles_register,8323
clu_top,bench_workload_tiles,4
clu_top,bench_zigzag_full_tile_cycles,8366
clu_top,bench_zigzag_tile_cycles,1632
clu_top,cell_area_um2,6057.73
clu_top,core_area_um2,28665.5
clu_top,die_area_um2,177400
clu_top,excepted_endpoints,8
clu_top,exceptions,6
clu_top,hold_slack_ns,0.004019
clu_top,multicycles,3
clu_top,period_ns,1.25
clu_top,power_mw,156.55
clu_top,setup_slack_ns,0.02715
clu_top,synth_cells,24324
clu_top,timed_endpoints,65110
clu_top,wire_length_um,596804
