name,figure,value
mfm,bench_cycles,10729
mfm,bench_distinct_entries_per_kcycle,507
mfm,bench_entries_per_kcycle,1196
mfm,bench_near_limit_entries_per_kcycle,777
mfm,cell_area_um2,3879.13
mfm,core_area_um2,73222.2
mfm,die_area_um2,74420.3
mfm,excepted_endpoints,208
mfm,exceptions,15
mfm,hold_slack_ns,0.00441
mfm,max_delays_ns,11.25
mfm,period_ns,1.25
mfm,power_mw,74.9157
mfm,setup_slack_ns,0.155693
mfm,synth_cells,14891
mfm,timed_endpoints,36377
mfm,wire_length_um,360702
mfm_eco,bench_cycles,10729
mfm_eco,bench_distinct_entries_per_kcycle,507
mfm_eco,bench_entries_per_kcycle,1196
mfm_eco,bench_near_limit_entries_per_kcycle,777
mfm_eco,cell_area_um2,3879.13
mfm_eco,core_area_um2,73222.2
mfm_eco,die_area_um2,74420.3
mfm_eco,excepted_endpoints,208
mfm_eco,exceptions,15
mfm_eco,hold_slack_ns,0.00441
mfm_eco,max_delays_ns,11.25
mfm_eco,period_ns,1.25
mfm_eco,power_mw,74.9486
mfm_eco,setup_slack_ns,0.155693
mfm_eco,synth_cells,14891
mfm_eco,timed_endpoints,36377
mfm_eco,wire_length_um,360702
mfm_ingress,bench_cycles,10729
mfm_ingress,bench_distinct_entries_per_kcycle,507
mfm_ingress,bench_entries_per_kcycle,1196
mfm_ingress,bench_near_limit_entries_per_kcycle,777
mfm_ingress,cell_area_um2,7477
mfm_ingress,core_area_um2,12723.1
mfm_ingress,die_area_um2,13325
mfm_ingress,excepted_endpoints,0
mfm_ingress,exceptions,4
mfm_ingress,hold_slack_ns,0.001711
mfm_ingress,period_ns,1.25
mfm_ingress,power_mw,8.91379
mfm_ingress,setup_slack_ns,0.046442
mfm_ingress,synth_cells,29646
mfm_ingress,timed_endpoints,52766
mfm_ingress,wire_length_um,545139
mfm_metal_eco,bench_cycles,10729
mfm_metal_eco,bench_distinct_entries_per_kcycle,507
mfm_metal_eco,bench_entries_per_kcycle,1196
mfm_metal_eco,bench_near_limit_entries_per_kcycle,777
mfm_metal_eco,cell_area_um2,3879.13
mfm_metal_eco,core_area_um2,73222.2
mfm_metal_eco,die_area_um2,74420.3
mfm_metal_eco,excepted_endpoints,208
mfm_metal_eco,exceptions,15
mfm_metal_eco,hold_slack_ns,0.002798
mfm_metal_eco,max_delays_ns,11.25
mfm_metal_eco,metal_eco_nets_rerouted,29
mfm_metal_eco,period_ns,1.25
mfm_metal_eco,power_mw,74.949
mfm_metal_eco,setup_slack_ns,0.156231
mfm_metal_eco,synth_cells,14888
mfm_metal_eco,timed_endpoints,36379
mfm_metal_eco,wire_length_um,360953
mfm_tile,bench_cycles,10729
mfm_tile,bench_distinct_entries_per_kcycle,507
mfm_tile,bench_entries_per_kcycle,1196
mfm_tile,bench_near_limit_entries_per_kcycle,777
mfm_tile,cell_area_um2,1959.01
mfm_tile,core_area_um2,6413.95
mfm_tile,die_area_um2,10253.4
mfm_tile,excepted_endpoints,0
mfm_tile,exceptions,4
mfm_tile,hold_slack_ns,0.008776
mfm_tile,period_ns,1.25
mfm_tile,power_mw,15.6167
mfm_tile,setup_slack_ns,0.097112
mfm_tile,synth_cells,10388
mfm_tile,timed_endpoints,12165
mfm_tile,wire_length_um,110392
mfm_tile_eco,bench_cycles,10729
mfm_tile_eco,bench_distinct_entries_per_kcycle,507
mfm_tile_eco,bench_entries_per_kcycle,1196
mfm_tile_eco,bench_near_limit_entries_per_kcycle,777
mfm_tile_eco,cell_area_um2,1966.32
mfm_tile_eco,core_area_um2,6413.95
mfm_tile_eco,die_area_um2,10253.4
mfm_tile_eco,eco_cells_changed,60
mfm_tile_eco,eco_nets_rerouted,132
mfm_tile_eco,excepted_endpoints,0
mfm_tile_eco,exceptions,4
mfm_tile_eco,hold_slack_ns,0.008777
mfm_tile_eco,period_ns,1.25
mfm_tile_eco,power_mw,15.6249
mfm_tile_eco,setup_slack_ns,0.035639
mfm_tile_eco,synth_cells,10367
mfm_tile_eco,timed_endpoints,12165
mfm_tile_eco,wire_length_um,110765
