name,figure,value
rbw_filter,bench_block_cycles,5632
rbw_filter,bench_traffic_end_ns,407388
rbw_filter,bench_traffic_start_ns,196756
rbw_filter,cell_area_um2,424141
rbw_filter,core_area_um2,2.06598e+06
rbw_filter,die_area_um2,2.11563e+06
rbw_filter,excepted_endpoints,8352
rbw_filter,exceptions,14
rbw_filter,hold_slack_ns,0.074681
rbw_filter,max_delays_ns,28
rbw_filter,period_ns,8
rbw_filter,power_mw,8.20324
rbw_filter,setup_slack_ns,0.283262
rbw_filter,synth_cells,20513
rbw_filter,timed_endpoints,17298
rbw_filter,wire_length_um,1.35412e+06
rbw_filter_saturation,bench_block_cycles,5632
rbw_filter_saturation,bench_traffic_end_ns,420756
rbw_filter_saturation,bench_traffic_start_ns,196100
rbw_filter_saturation,cell_area_um2,432435
rbw_filter_saturation,core_area_um2,2.40555e+06
rbw_filter_saturation,die_area_um2,2.45905e+06
rbw_filter_saturation,excepted_endpoints,8352
rbw_filter_saturation,exceptions,14
rbw_filter_saturation,hold_slack_ns,0.041275
rbw_filter_saturation,max_delays_ns,28.51
rbw_filter_saturation,period_ns,8.51
rbw_filter_saturation,power_mw,8.77635
rbw_filter_saturation,setup_slack_ns,0.82014
rbw_filter_saturation,synth_cells,20200
rbw_filter_saturation,timed_endpoints,17299
rbw_filter_saturation,wire_length_um,1.3905e+06
rbw_filter_version,bench_block_cycles,5632
rbw_filter_version,bench_traffic_end_ns,420756
rbw_filter_version,bench_traffic_start_ns,196100
rbw_filter_version,cell_area_um2,432435
rbw_filter_version,core_area_um2,2.40555e+06
rbw_filter_version,die_area_um2,2.45905e+06
rbw_filter_version,excepted_endpoints,8352
rbw_filter_version,exceptions,14
rbw_filter_version,hold_slack_ns,0.041289
rbw_filter_version,max_delays_ns,28.51
rbw_filter_version,period_ns,8.51
rbw_filter_version,power_mw,8.77646
rbw_filter_version,setup_slack_ns,0.820141
rbw_filter_version,synth_cells,20273
rbw_filter_version,timed_endpoints,17299
rbw_filter_version,wire_length_um,1.39126e+06
