name,figure,value
mfm_ingress,bench_cycles,10729
mfm_ingress,bench_distinct_entries_per_kcycle,507
mfm_ingress,bench_entries_per_kcycle,1196
mfm_ingress,bench_near_limit_entries_per_kcycle,777
mfm_ingress,cell_area_um2,7922.77
mfm_ingress,core_area_um2,12534.6
mfm_ingress,die_area_um2,13134.6
mfm_ingress,excepted_endpoints,0
mfm_ingress,exceptions,4
mfm_ingress,hold_slack_ns,0.004123
mfm_ingress,period_ns,1.25
mfm_ingress,power_mw,8.3594
mfm_ingress,setup_slack_ns,0.068098
mfm_ingress,synth_cells,28674
mfm_ingress,timed_endpoints,52662
mfm_ingress,wire_length_um,317178
mfm_tile,bench_cycles,10729
mfm_tile,bench_distinct_entries_per_kcycle,507
mfm_tile,bench_entries_per_kcycle,1196
mfm_tile,bench_near_limit_entries_per_kcycle,777
mfm_tile,cell_area_um2,2048.46
mfm_tile,core_area_um2,6413.95
mfm_tile,die_area_um2,10253.4
mfm_tile,excepted_endpoints,0
mfm_tile,exceptions,4
mfm_tile,hold_slack_ns,0.005929
mfm_tile,period_ns,1.25
mfm_tile,power_mw,17.768
mfm_tile,setup_slack_ns,0.124258
mfm_tile,synth_cells,10583
mfm_tile,timed_endpoints,12129
mfm_tile,wire_length_um,108427
