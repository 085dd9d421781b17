name,figure,value
cfr_subcarrier,bench_error_latency_cycles,12
cfr_subcarrier,bench_symbols_per_cycle,8
cfr_subcarrier,cell_area_um2,6004.79
cfr_subcarrier,core_area_um2,10071.2
cfr_subcarrier,die_area_um2,10289.7
cfr_subcarrier,excepted_endpoints,0
cfr_subcarrier,exceptions,2
cfr_subcarrier,hold_slack_ns,0.008516
cfr_subcarrier,period_ns,0.941176
cfr_subcarrier,power_mw,21.2554
cfr_subcarrier,setup_slack_ns,0.016757
cfr_subcarrier,synth_cells,44037
cfr_subcarrier,timed_endpoints,9760
cfr_subcarrier,wire_length_um,149887
jaslo_cfr,bench_error_latency_cycles,12
jaslo_cfr,bench_symbols_per_cycle,8
jaslo_cfr,cell_area_um2,6951.16
jaslo_cfr,core_area_um2,99583.8
jaslo_cfr,die_area_um2,99846
jaslo_cfr,excepted_endpoints,3566
jaslo_cfr,exceptions,24
jaslo_cfr,hold_slack_ns,-0.04976
jaslo_cfr,max_delays_ns,14.7059
jaslo_cfr,multicycles,3
jaslo_cfr,period_ns,0.941176
jaslo_cfr,power_mw,216.514
jaslo_cfr,setup_slack_ns,-0.174628
jaslo_cfr,synth_cells,32678
jaslo_cfr,timed_endpoints,34346
jaslo_cfr,wire_length_um,1.31876e+06
