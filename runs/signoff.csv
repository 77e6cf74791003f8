name,figure,value
shp_pipe,bench_bank_release_per_kcycle,999
shp_pipe,bench_conform_latency_cycles,12
shp_pipe,bench_cycles,56614
shp_pipe,bench_flip_release_per_kcycle,1000
shp_pipe,bench_long_deferral_margin_cycles,139
shp_pipe,bench_long_deferral_max_laps,3.1
shp_pipe,bench_measure_end_ns,46569.3
shp_pipe,bench_measure_start_ns,21578.4
shp_pipe,bench_release_per_kcycle,996.2
shp_pipe,bench_shaped_gbps,99.975
shp_pipe,bench_virus_deferred_once_pct,100
shp_pipe,bench_virus_desc_toggle_pct,76.75
shp_pipe,bench_virus_release_per_kcycle,996.2
shp_pipe,cell_area_um2,12415.5
shp_pipe,core_area_um2,32265.4
shp_pipe,die_area_um2,33062.3
shp_pipe,excepted_endpoints,624
shp_pipe,exceptions,9
shp_pipe,hold_slack_ns,0.009418
shp_pipe,max_delays_ns,0.833
shp_pipe,period_ns,0.833
shp_pipe,power_mw,91.4437
shp_pipe,setup_slack_ns,0.034584
shp_pipe,synth_cells,65391
shp_pipe,timed_endpoints,103194
shp_pipe,wire_length_um,551325
shp_top,bench_bank_release_per_kcycle,999
shp_top,bench_conform_latency_cycles,12
shp_top,bench_cycles,56614
shp_top,bench_flip_release_per_kcycle,1000
shp_top,bench_long_deferral_margin_cycles,139
shp_top,bench_long_deferral_max_laps,3.1
shp_top,bench_measure_end_ns,46569.3
shp_top,bench_measure_start_ns,21578.4
shp_top,bench_release_per_kcycle,996.2
shp_top,bench_shaped_gbps,99.975
shp_top,bench_virus_deferred_once_pct,100
shp_top,bench_virus_desc_toggle_pct,76.75
shp_top,bench_virus_release_per_kcycle,996.2
shp_top,cell_area_um2,11674.8
shp_top,core_area_um2,173490
shp_top,die_area_um2,175576
shp_top,excepted_endpoints,752
shp_top,exceptions,11
shp_top,hold_slack_ns,0.00705
shp_top,max_delays_ns,0.833
shp_top,multicycles,23
shp_top,period_ns,0.833
shp_top,power_mw,455.007
shp_top,setup_slack_ns,0.034228
shp_top,synth_cells,63123
shp_top,timed_endpoints,92576
shp_top,wire_length_um,547377
