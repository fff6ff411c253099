name,figure,value
chiusi_ldpc,bench_cycles_per_position,31.89
chiusi_ldpc,cell_area_um2,7861
chiusi_ldpc,core_area_um2,25685.7
chiusi_ldpc,die_area_um2,27119.2
chiusi_ldpc,energy_pj_per_position,1385.29
chiusi_ldpc,excepted_endpoints,8
chiusi_ldpc,exceptions,5
chiusi_ldpc,hold_slack_ns,0.010766
chiusi_ldpc,max_delays_ns,10.9412
chiusi_ldpc,period_ns,0.941176
chiusi_ldpc,power_mw,46.1546
chiusi_ldpc,setup_slack_ns,0.013215
chiusi_ldpc,synth_cells,39341
chiusi_ldpc,timed_endpoints,54118
chiusi_ldpc,wire_length_um,433785
chiusi_ldpc_1125,bench_cycles_per_position,31.89
chiusi_ldpc_1125,cell_area_um2,7913.72
chiusi_ldpc_1125,core_area_um2,25685.7
chiusi_ldpc_1125,die_area_um2,27119.2
chiusi_ldpc_1125,energy_pj_per_position,1363.51
chiusi_ldpc_1125,excepted_endpoints,8
chiusi_ldpc_1125,exceptions,5
chiusi_ldpc_1125,hold_slack_ns,0.009038
chiusi_ldpc_1125,max_delays_ns,10.8889
chiusi_ldpc_1125,period_ns,0.888889
chiusi_ldpc_1125,power_mw,48.1012
chiusi_ldpc_1125,setup_slack_ns,0.042206
chiusi_ldpc_1125,synth_cells,38865
chiusi_ldpc_1125,timed_endpoints,54118
chiusi_ldpc_1125,wire_length_um,420040
chiusi_ldpc_compact,bench_cycles_per_position,31.89
chiusi_ldpc_compact,cell_area_um2,7918.72
chiusi_ldpc_compact,core_area_um2,14371.2
chiusi_ldpc_compact,die_area_um2,15425.6
chiusi_ldpc_compact,energy_pj_per_position,1391.9
chiusi_ldpc_compact,excepted_endpoints,8
chiusi_ldpc_compact,exceptions,5
chiusi_ldpc_compact,hold_slack_ns,0.009853
chiusi_ldpc_compact,max_delays_ns,10.9412
chiusi_ldpc_compact,period_ns,0.941176
chiusi_ldpc_compact,power_mw,46.3748
chiusi_ldpc_compact,setup_slack_ns,0.015215
chiusi_ldpc_compact,synth_cells,39341
chiusi_ldpc_compact,timed_endpoints,54973
chiusi_ldpc_compact,wire_length_um,426252
