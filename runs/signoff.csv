name,figure,value
eggshell_cpr,bench_cycles,10176
eggshell_cpr,bench_max_loop_cycles,31
eggshell_cpr,bench_symbols_per_cycle,3.926
eggshell_cpr,bench_symbols_per_valid_cycle,4
eggshell_cpr,bench_traffic_end_ns,9352
eggshell_cpr,bench_traffic_start_ns,219
eggshell_cpr,cell_area_um2,8193.73
eggshell_cpr,core_area_um2,18097.4
eggshell_cpr,die_area_um2,18923.7
eggshell_cpr,excepted_endpoints,4178
eggshell_cpr,exceptions,20
eggshell_cpr,hold_slack_ns,0.008535
eggshell_cpr,max_delays_ns,0.8
eggshell_cpr,period_ns,0.909
eggshell_cpr,power_mw,110.033
eggshell_cpr,setup_slack_ns,0.024603
eggshell_cpr,synth_cells,47478
eggshell_cpr,timed_endpoints,38156
eggshell_cpr,wire_length_um,257309
eggshell_cpr_compact,bench_cycles,10176
eggshell_cpr_compact,bench_max_loop_cycles,31
eggshell_cpr_compact,bench_symbols_per_cycle,3.926
eggshell_cpr_compact,bench_symbols_per_valid_cycle,4
eggshell_cpr_compact,bench_traffic_end_ns,9352
eggshell_cpr_compact,bench_traffic_start_ns,219
eggshell_cpr_compact,cell_area_um2,8418.39
eggshell_cpr_compact,core_area_um2,15318.1
eggshell_cpr_compact,die_area_um2,16075.8
eggshell_cpr_compact,excepted_endpoints,4308
eggshell_cpr_compact,exceptions,20
eggshell_cpr_compact,hold_slack_ns,0.010065
eggshell_cpr_compact,max_delays_ns,0.8
eggshell_cpr_compact,period_ns,0.909
eggshell_cpr_compact,power_mw,108.753
eggshell_cpr_compact,setup_slack_ns,0.009058
eggshell_cpr_compact,synth_cells,49884
eggshell_cpr_compact,timed_endpoints,39440
eggshell_cpr_compact,wire_length_um,243698
eggshell_cpr_eco,bench_cycles,10176
eggshell_cpr_eco,bench_max_loop_cycles,31
eggshell_cpr_eco,bench_symbols_per_cycle,3.926
eggshell_cpr_eco,bench_symbols_per_valid_cycle,4
eggshell_cpr_eco,bench_traffic_end_ns,9352
eggshell_cpr_eco,bench_traffic_start_ns,219
eggshell_cpr_eco,cell_area_um2,8230.7
eggshell_cpr_eco,core_area_um2,18097.4
eggshell_cpr_eco,die_area_um2,18923.7
eggshell_cpr_eco,excepted_endpoints,4178
eggshell_cpr_eco,exceptions,20
eggshell_cpr_eco,hold_slack_ns,0.009696
eggshell_cpr_eco,max_delays_ns,0.8
eggshell_cpr_eco,period_ns,0.909
eggshell_cpr_eco,power_mw,110.44
eggshell_cpr_eco,setup_slack_ns,0.029377
eggshell_cpr_eco,synth_cells,47652
eggshell_cpr_eco,timed_endpoints,38156
eggshell_cpr_eco,wire_length_um,259759
eggshell_cpr_grid,bench_cycles,10176
eggshell_cpr_grid,bench_max_loop_cycles,31
eggshell_cpr_grid,bench_symbols_per_cycle,3.926
eggshell_cpr_grid,bench_symbols_per_valid_cycle,4
eggshell_cpr_grid,bench_traffic_end_ns,9352
eggshell_cpr_grid,bench_traffic_start_ns,219
eggshell_cpr_grid,cell_area_um2,8111.73
eggshell_cpr_grid,core_area_um2,18097.4
eggshell_cpr_grid,die_area_um2,18923.7
eggshell_cpr_grid,excepted_endpoints,4178
eggshell_cpr_grid,exceptions,20
eggshell_cpr_grid,hold_slack_ns,0.008895
eggshell_cpr_grid,max_delays_ns,0.8
eggshell_cpr_grid,period_ns,0.909
eggshell_cpr_grid,power_mw,108.659
eggshell_cpr_grid,setup_slack_ns,0.015994
eggshell_cpr_grid,synth_cells,47652
eggshell_cpr_grid,timed_endpoints,38156
eggshell_cpr_grid,wire_length_um,258904
eggshell_cpr_power,bench_cycles,10176
eggshell_cpr_power,bench_max_loop_cycles,31
eggshell_cpr_power,bench_symbols_per_cycle,3.926
eggshell_cpr_power,bench_symbols_per_valid_cycle,4
eggshell_cpr_power,bench_traffic_end_ns,9352
eggshell_cpr_power,bench_traffic_start_ns,219
eggshell_cpr_power,cell_area_um2,8111.73
eggshell_cpr_power,core_area_um2,18097.4
eggshell_cpr_power,die_area_um2,18923.7
eggshell_cpr_power,excepted_endpoints,4178
eggshell_cpr_power,exceptions,20
eggshell_cpr_power,hold_slack_ns,0.008894
eggshell_cpr_power,logic_power_mw,36.1995
eggshell_cpr_power,max_delays_ns,0.8
eggshell_cpr_power,period_ns,0.909
eggshell_cpr_power,power_mw,108.64
eggshell_cpr_power,setup_slack_ns,0.016748
eggshell_cpr_power,synth_cells,47652
eggshell_cpr_power,timed_endpoints,38156
eggshell_cpr_power,wire_length_um,259044
