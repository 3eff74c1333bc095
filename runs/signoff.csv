name,figure,value
lookup_engine,bench_cycles,9115
lookup_engine,bench_latency_max_cycles,10
lookup_engine,bench_lookups_per_kcycle,7750
lookup_engine,cell_area_um2,3300.37
lookup_engine,core_area_um2,22861.4
lookup_engine,die_area_um2,22861.4
lookup_engine,excepted_endpoints,829
lookup_engine,exceptions,21
lookup_engine,hold_slack_ns,0.009451
lookup_engine,max_delays_ns,1.541
lookup_engine,period_ns,0.941
lookup_engine,power_mw,32.405
lookup_engine,setup_slack_ns,0.02195
lookup_engine,synth_cells,18952
lookup_engine,timed_endpoints,15996
lookup_engine,wire_length_um,321865
machias,bench_cycles,9115
machias,bench_latency_max_cycles,10
machias,bench_lookups_per_kcycle,7750
machias,cell_area_um2,5808.5
machias,core_area_um2,227715
machias,die_area_um2,228060
machias,excepted_endpoints,788
machias,exceptions,16
machias,hold_slack_ns,0.009826
machias,max_delays_ns,10.941
machias,period_ns,0.941
machias,power_mw,266.968
machias,setup_slack_ns,0.038477
machias,synth_cells,32382
machias,timed_endpoints,18370
machias,wire_length_um,708590
