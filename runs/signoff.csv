name,figure,value
shp_pipe,bench_bank_release_per_kcycle,999
shp_pipe,bench_conform_latency_cycles,10
shp_pipe,bench_cycles,120522
shp_pipe,bench_flip_release_per_kcycle,1000
shp_pipe,bench_long_deferral_margin_cycles,139
shp_pipe,bench_long_deferral_max_laps,3.1
shp_pipe,bench_measure_end_ns,99709.7
shp_pipe,bench_measure_start_ns,83048.9
shp_pipe,bench_release_per_kcycle,996.6
shp_pipe,bench_shaped_gbps,99.9
shp_pipe,bench_virus_deferred_once_pct,100
shp_pipe,bench_virus_desc_toggle_pct,76.81
shp_pipe,bench_virus_release_per_kcycle,996.2
shp_pipe,cell_area_um2,12945.9
shp_pipe,core_area_um2,32265.4
shp_pipe,die_area_um2,33062.3
shp_pipe,excepted_endpoints,624
shp_pipe,exceptions,9
shp_pipe,hold_slack_ns,0.009418
shp_pipe,max_delays_ns,0.833
shp_pipe,period_ns,0.833
shp_pipe,power_mw,93.433
shp_pipe,setup_slack_ns,0.034584
shp_pipe,synth_cells,69068
shp_pipe,timed_endpoints,108270
shp_pipe,wire_length_um,588530
shp_top,bench_bank_release_per_kcycle,999
shp_top,bench_conform_latency_cycles,10
shp_top,bench_cycles,120522
shp_top,bench_flip_release_per_kcycle,1000
shp_top,bench_long_deferral_margin_cycles,139
shp_top,bench_long_deferral_max_laps,3.1
shp_top,bench_measure_end_ns,99709.7
shp_top,bench_measure_start_ns,83048.9
shp_top,bench_release_per_kcycle,996.6
shp_top,bench_shaped_gbps,99.9
shp_top,bench_virus_deferred_once_pct,100
shp_top,bench_virus_desc_toggle_pct,76.81
shp_top,bench_virus_release_per_kcycle,996.2
shp_top,cell_area_um2,11732.4
shp_top,core_area_um2,173490
shp_top,die_area_um2,175576
shp_top,excepted_endpoints,752
shp_top,exceptions,11
shp_top,hold_slack_ns,0.00705
shp_top,max_delays_ns,0.833
shp_top,multicycles,23
shp_top,period_ns,0.833
shp_top,power_mw,466.807
shp_top,setup_slack_ns,0.034228
shp_top,synth_cells,63521
shp_top,timed_endpoints,92576
shp_top,wire_length_um,554026
