name,figure,value
sad_tile,cell_area_um2,3045.79
sad_tile,core_area_um2,4781.77
sad_tile,die_area_um2,5088.3
sad_tile,excepted_endpoints,0
sad_tile,exceptions,2
sad_tile,hold_slack_ns,0.01299
sad_tile,period_ns,0.943
sad_tile,power_mw,11.1712
sad_tile,setup_slack_ns,0.006071
sad_tile,synth_cells,16669
sad_tile,timed_endpoints,14174
sad_tile,wire_length_um,105996
sad_tile_fast,cell_area_um2,2975.03
sad_tile_fast,core_area_um2,4781.77
sad_tile_fast,die_area_um2,5088.3
sad_tile_fast,excepted_endpoints,0
sad_tile_fast,exceptions,2
sad_tile_fast,hold_slack_ns,0.000164
sad_tile_fast,period_ns,0.833
sad_tile_fast,power_mw,12.409
sad_tile_fast,setup_slack_ns,0.014892
sad_tile_fast,synth_cells,16886
sad_tile_fast,timed_endpoints,14174
sad_tile_fast,wire_length_um,103079
skip_predictor,bench_cycles_per_ctu,1038.4
skip_predictor,bench_cycles_per_ctu_in_row,1024
skip_predictor,bench_preload_cycles,576
skip_predictor,cell_area_um2,5305.68
skip_predictor,core_area_um2,171724
skip_predictor,die_area_um2,173529
skip_predictor,excepted_endpoints,516
skip_predictor,exceptions,16
skip_predictor,hold_slack_ns,0.012025
skip_predictor,max_delays_ns,0.943
skip_predictor,period_ns,0.943
skip_predictor,power_mw,248.647
skip_predictor,setup_slack_ns,0.073494
skip_predictor,synth_cells,23452
skip_predictor,timed_endpoints,34088
skip_predictor,wire_length_um,1.12085e+06
skip_predictor_boundary_flags,bench_cycles_per_ctu,1038.4
skip_predictor_boundary_flags,bench_cycles_per_ctu_in_row,1024
skip_predictor_boundary_flags,bench_preload_cycles,576
skip_predictor_boundary_flags,cell_area_um2,5106.63
skip_predictor_boundary_flags,core_area_um2,135924
skip_predictor_boundary_flags,die_area_um2,137521
skip_predictor_boundary_flags,excepted_endpoints,516
skip_predictor_boundary_flags,exceptions,16
skip_predictor_boundary_flags,hold_slack_ns,0.010395
skip_predictor_boundary_flags,max_delays_ns,0.943
skip_predictor_boundary_flags,period_ns,0.943
skip_predictor_boundary_flags,power_mw,246.538
skip_predictor_boundary_flags,setup_slack_ns,0.072115
skip_predictor_boundary_flags,synth_cells,23462
skip_predictor_boundary_flags,timed_endpoints,34088
skip_predictor_boundary_flags,wire_length_um,1.01244e+06
skip_predictor_compact,bench_cycles_per_ctu,1038.4
skip_predictor_compact,bench_cycles_per_ctu_in_row,1024
skip_predictor_compact,bench_preload_cycles,576
skip_predictor_compact,cell_area_um2,5106.46
skip_predictor_compact,core_area_um2,135924
skip_predictor_compact,die_area_um2,137521
skip_predictor_compact,excepted_endpoints,516
skip_predictor_compact,exceptions,16
skip_predictor_compact,hold_slack_ns,0.010395
skip_predictor_compact,max_delays_ns,0.943
skip_predictor_compact,period_ns,0.943
skip_predictor_compact,power_mw,246.538
skip_predictor_compact,setup_slack_ns,0.072115
skip_predictor_compact,synth_cells,23452
skip_predictor_compact,timed_endpoints,34088
skip_predictor_compact,wire_length_um,1.01235e+06
skip_predictor_fast,bench_cycles_per_ctu,1038.4
skip_predictor_fast,bench_cycles_per_ctu_in_row,1024
skip_predictor_fast,bench_preload_cycles,576
skip_predictor_fast,cell_area_um2,5004.16
skip_predictor_fast,core_area_um2,135924
skip_predictor_fast,die_area_um2,137521
skip_predictor_fast,excepted_endpoints,516
skip_predictor_fast,exceptions,16
skip_predictor_fast,hold_slack_ns,0.009199
skip_predictor_fast,max_delays_ns,0.833
skip_predictor_fast,period_ns,0.833
skip_predictor_fast,power_mw,264.787
skip_predictor_fast,setup_slack_ns,0.034526
skip_predictor_fast,synth_cells,24364
skip_predictor_fast,timed_endpoints,34206
skip_predictor_fast,wire_length_um,1.02838e+06
