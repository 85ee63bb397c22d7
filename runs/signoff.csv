name,figure,value
vffn,bench_capped_cycles_per_group_l0,1117.5
vffn,bench_capped_cycles_per_group_l100,1503.4
vffn,bench_capped_cycles_per_group_l200,1893.1
vffn,bench_capped_derived_cycles_per_group_l0,1040
vffn,bench_capped_derived_cycles_per_group_l100,1440
vffn,bench_capped_derived_cycles_per_group_l200,1840
vffn,bench_cycles_per_group,1036.3
vffn,bench_idle_from_ns,2436
vffn,bench_idle_to_ns,22436
vffn,cell_area_um2,6096.31
vffn,core_area_um2,18738.2
vffn,die_area_um2,19043.4
vffn,excepted_endpoints,774
vffn,exceptions,4
vffn,hold_slack_ns,0.005211
vffn,max_delays_ns,2.75
vffn,period_ns,1
vffn,power_mw,79.7476
vffn,setup_slack_ns,0.051692
vffn,synth_cells,32923
vffn,timed_endpoints,34275
vffn,wire_length_um,192701
