name,figure,value
mfm,bench_cycles,10729
mfm,bench_distinct_entries_per_kcycle,507
mfm,bench_entries_per_kcycle,1196
mfm,bench_near_limit_entries_per_kcycle,777
mfm,cell_area_um2,3988.3
mfm,core_area_um2,73222.2
mfm,die_area_um2,74420.3
mfm,excepted_endpoints,208
mfm,exceptions,15
mfm,hold_slack_ns,0.006843
mfm,max_delays_ns,11.25
mfm,period_ns,1.25
mfm,power_mw,83.7445
mfm,setup_slack_ns,0.071567
mfm,synth_cells,14929
mfm,timed_endpoints,36285
mfm,wire_length_um,348003
mfm_ingress,bench_cycles,10729
mfm_ingress,bench_distinct_entries_per_kcycle,507
mfm_ingress,bench_entries_per_kcycle,1196
mfm_ingress,bench_near_limit_entries_per_kcycle,777
mfm_ingress,cell_area_um2,7489.99
mfm_ingress,core_area_um2,12534.6
mfm_ingress,die_area_um2,13134.6
mfm_ingress,excepted_endpoints,0
mfm_ingress,exceptions,4
mfm_ingress,hold_slack_ns,0.008265
mfm_ingress,period_ns,1.25
mfm_ingress,power_mw,9.18181
mfm_ingress,setup_slack_ns,0.040665
mfm_ingress,synth_cells,28674
mfm_ingress,timed_endpoints,52662
mfm_ingress,wire_length_um,546771
mfm_tile,bench_cycles,10729
mfm_tile,bench_distinct_entries_per_kcycle,507
mfm_tile,bench_entries_per_kcycle,1196
mfm_tile,bench_near_limit_entries_per_kcycle,777
mfm_tile,cell_area_um2,1949.74
mfm_tile,core_area_um2,6413.95
mfm_tile,die_area_um2,10253.4
mfm_tile,excepted_endpoints,0
mfm_tile,exceptions,4
mfm_tile,hold_slack_ns,0.006958
mfm_tile,period_ns,1.25
mfm_tile,power_mw,17.7342
mfm_tile,setup_slack_ns,0.112262
mfm_tile,synth_cells,10583
mfm_tile,timed_endpoints,12129
mfm_tile,wire_length_um,108806
