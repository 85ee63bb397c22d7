name,figure,value
vffn,bench_cycles_per_group,1036.3
vffn,bench_idle_from_ns,2436
vffn,bench_idle_to_ns,22436
vffn,cell_area_um2,6096.31
vffn,core_area_um2,18738.2
vffn,die_area_um2,19043.4
vffn,excepted_endpoints,772
vffn,exceptions,4
vffn,hold_slack_ns,0.00521
vffn,max_delays_ns,2.75
vffn,period_ns,1
vffn,power_mw,79.7476
vffn,setup_slack_ns,0.051692
vffn,synth_cells,32713
vffn,timed_endpoints,34273
vffn,wire_length_um,192625
vffn-row_cap,bench_capped_cycles_per_group_l0,1120
vffn-row_cap,bench_capped_cycles_per_group_l100,1516
vffn-row_cap,bench_capped_cycles_per_group_l200,1916
vffn-row_cap,bench_capped_derived_cycles_per_group_l0,1120
vffn-row_cap,bench_capped_derived_cycles_per_group_l100,1516
vffn-row_cap,bench_capped_derived_cycles_per_group_l200,1916
vffn-row_cap,bench_cycles_per_group,1036.3
vffn-row_cap,bench_idle_from_ns,2436
vffn-row_cap,bench_idle_to_ns,22436
vffn-row_cap,cell_area_um2,6096.31
vffn-row_cap,core_area_um2,18738.2
vffn-row_cap,die_area_um2,19043.4
vffn-row_cap,excepted_endpoints,774
vffn-row_cap,exceptions,4
vffn-row_cap,hold_slack_ns,0.005211
vffn-row_cap,max_delays_ns,2.75
vffn-row_cap,period_ns,1
vffn-row_cap,power_mw,79.7476
vffn-row_cap,setup_slack_ns,0.051692
vffn-row_cap,synth_cells,32923
vffn-row_cap,timed_endpoints,34275
vffn-row_cap,wire_length_um,192701
vffn_1250,bench_capped_cycles_per_group_l0,1120
vffn_1250,bench_capped_cycles_per_group_l100,1516
vffn_1250,bench_capped_cycles_per_group_l200,1916
vffn_1250,bench_capped_derived_cycles_per_group_l0,1120
vffn_1250,bench_capped_derived_cycles_per_group_l100,1516
vffn_1250,bench_capped_derived_cycles_per_group_l200,1916
vffn_1250,bench_cycles_per_group,1036.3
vffn_1250,bench_idle_from_ns,1949
vffn_1250,bench_idle_to_ns,17949
vffn_1250,cell_area_um2,6292.96
vffn_1250,core_area_um2,18738.2
vffn_1250,die_area_um2,19043.4
vffn_1250,excepted_endpoints,774
vffn_1250,exceptions,4
vffn_1250,hold_slack_ns,0.009882
vffn_1250,max_delays_ns,2.7
vffn_1250,period_ns,0.8
vffn_1250,power_mw,99.4931
vffn_1250,setup_slack_ns,0.041409
vffn_1250,synth_cells,33825
vffn_1250,timed_endpoints,34285
vffn_1250,wire_length_um,208501
vffn_compact,bench_capped_cycles_per_group_l0,1120
vffn_compact,bench_capped_cycles_per_group_l100,1516
vffn_compact,bench_capped_cycles_per_group_l200,1916
vffn_compact,bench_capped_derived_cycles_per_group_l0,1120
vffn_compact,bench_capped_derived_cycles_per_group_l100,1516
vffn_compact,bench_capped_derived_cycles_per_group_l200,1916
vffn_compact,bench_cycles_per_group,1036.3
vffn_compact,bench_idle_from_ns,2436
vffn_compact,bench_idle_to_ns,22436
vffn_compact,cell_area_um2,6217.55
vffn_compact,core_area_um2,14452.2
vffn_compact,die_area_um2,14720.2
vffn_compact,excepted_endpoints,774
vffn_compact,exceptions,4
vffn_compact,hold_slack_ns,0.008337
vffn_compact,max_delays_ns,2.75
vffn_compact,period_ns,1
vffn_compact,power_mw,80.1669
vffn_compact,setup_slack_ns,0.06413
vffn_compact,synth_cells,32923
vffn_compact,timed_endpoints,34273
vffn_compact,wire_length_um,197644
vffn_wide,bench_capped_cycles_per_group_l0,1120
vffn_wide,bench_capped_cycles_per_group_l100,1516
vffn_wide,bench_capped_cycles_per_group_l200,1916
vffn_wide,bench_capped_derived_cycles_per_group_l0,1120
vffn_wide,bench_capped_derived_cycles_per_group_l100,1516
vffn_wide,bench_capped_derived_cycles_per_group_l200,1916
vffn_wide,bench_cycles_per_group,1036.3
vffn_wide,bench_idle_from_ns,2436
vffn_wide,bench_idle_to_ns,22436
vffn_wide,cell_area_um2,6233.11
vffn_wide,core_area_um2,18738.2
vffn_wide,die_area_um2,19043.4
vffn_wide,excepted_endpoints,784
vffn_wide,exceptions,4
vffn_wide,hold_slack_ns,0.008529
vffn_wide,max_delays_ns,2.75
vffn_wide,period_ns,1
vffn_wide,power_mw,74.3038
vffn_wide,setup_slack_ns,0.066261
vffn_wide,synth_cells,33545
vffn_wide,timed_endpoints,34771
vffn_wide,wire_length_um,209049
