name,figure,value
rbw_filter,bench_block_cycles,5632
rbw_filter,bench_traffic_end_ns,420756
rbw_filter,bench_traffic_start_ns,196100
rbw_filter,cell_area_um2,416002
rbw_filter,core_area_um2,2.40555e+06
rbw_filter,die_area_um2,2.45905e+06
rbw_filter,excepted_endpoints,8316
rbw_filter,exceptions,14
rbw_filter,hold_slack_ns,0.027312
rbw_filter,max_delays_ns,28.51
rbw_filter,period_ns,8.51
rbw_filter,power_mw,8.73975
rbw_filter,setup_slack_ns,0.855915
rbw_filter,synth_cells,20234
rbw_filter,timed_endpoints,17250
rbw_filter,wire_length_um,1.36135e+06
