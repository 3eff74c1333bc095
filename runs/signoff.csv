name,figure,value
lookup_engine,bench_cycles,9115
lookup_engine,bench_latency_max_cycles,10
lookup_engine,bench_lookups_per_kcycle,7750
lookup_engine,cell_area_um2,3267.19
lookup_engine,core_area_um2,22861.4
lookup_engine,die_area_um2,22861.4
lookup_engine,excepted_endpoints,828
lookup_engine,exceptions,20
lookup_engine,hold_slack_ns,0.009313
lookup_engine,max_delays_ns,0.941
lookup_engine,period_ns,0.941
lookup_engine,power_mw,32.397
lookup_engine,setup_slack_ns,0.022158
lookup_engine,synth_cells,18734
lookup_engine,timed_endpoints,15996
lookup_engine,wire_length_um,321722
