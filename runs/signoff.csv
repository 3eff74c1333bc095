name,figure,value
lookup_engine,bench_cycles,9200
lookup_engine,bench_latency_max_cycles,10
lookup_engine,bench_lookups_per_kcycle,7750
lookup_engine,cell_area_um2,3360.7
lookup_engine,core_area_um2,22861.4
lookup_engine,die_area_um2,22861.4
lookup_engine,excepted_endpoints,848
lookup_engine,exceptions,20
lookup_engine,hold_slack_ns,0.009381
lookup_engine,max_delays_ns,0.941
lookup_engine,period_ns,0.941
lookup_engine,power_mw,32.9166
lookup_engine,setup_slack_ns,0.087408
lookup_engine,synth_cells,19443
lookup_engine,timed_endpoints,17013
lookup_engine,wire_length_um,330369
lookup_engine-g1125,bench_cycles,9367
lookup_engine-g1125,bench_latency_max_cycles,10
lookup_engine-g1125,bench_lookups_per_kcycle,7750
lookup_engine-g1125,cell_area_um2,3360.7
lookup_engine-g1125,core_area_um2,22861.4
lookup_engine-g1125,die_area_um2,22861.4
lookup_engine-g1125,excepted_endpoints,848
lookup_engine-g1125,exceptions,20
lookup_engine-g1125,hold_slack_ns,0.009381
lookup_engine-g1125,max_delays_ns,1.829
lookup_engine-g1125,period_ns,0.888
lookup_engine-g1125,power_mw,34.8343
lookup_engine-g1125,setup_slack_ns,0.034408
lookup_engine-g1125,synth_cells,19443
lookup_engine-g1125,timed_endpoints,17013
lookup_engine-g1125,wire_length_um,330369
machias,bench_cycles,9200
machias,bench_latency_max_cycles,10
machias,bench_lookups_per_kcycle,7750
machias,cell_area_um2,6631.77
machias,core_area_um2,227715
machias,die_area_um2,228060
machias,excepted_endpoints,844
machias,exceptions,16
machias,hold_slack_ns,0.00802
machias,max_delays_ns,10.941
machias,period_ns,0.941
machias,power_mw,272.152
machias,setup_slack_ns,0.064736
machias,synth_cells,33931
machias,timed_endpoints,20798
machias,wire_length_um,734327
machias-eco1,bench_cycles,9115
machias-eco1,bench_latency_max_cycles,10
machias-eco1,bench_lookups_per_kcycle,7750
machias-eco1,cell_area_um2,6607.61
machias-eco1,core_area_um2,227715
machias-eco1,die_area_um2,228060
machias-eco1,excepted_endpoints,792
machias-eco1,exceptions,16
machias-eco1,hold_slack_ns,0.007273
machias-eco1,max_delays_ns,10.941
machias-eco1,period_ns,0.941
machias-eco1,power_mw,271.631
machias-eco1,setup_slack_ns,0.007559
machias-eco1,synth_cells,33497
machias-eco1,timed_endpoints,20550
machias-eco1,wire_length_um,816519
machias-eco2,bench_cycles,9115
machias-eco2,bench_latency_max_cycles,10
machias-eco2,bench_lookups_per_kcycle,7750
machias-eco2,cell_area_um2,6611.18
machias-eco2,core_area_um2,227715
machias-eco2,die_area_um2,228060
machias-eco2,excepted_endpoints,792
machias-eco2,exceptions,16
machias-eco2,hold_slack_ns,0.006174
machias-eco2,max_delays_ns,10.941
machias-eco2,period_ns,0.941
machias-eco2,power_mw,271.634
machias-eco2,setup_slack_ns,0.007535
machias-eco2,synth_cells,33497
machias-eco2,timed_endpoints,20648
machias-eco2,wire_length_um,816628
machias-g1125,bench_cycles,9367
machias-g1125,bench_latency_max_cycles,10
machias-g1125,bench_lookups_per_kcycle,7750
machias-g1125,cell_area_um2,6631.77
machias-g1125,core_area_um2,227715
machias-g1125,die_area_um2,228060
machias-g1125,excepted_endpoints,844
machias-g1125,exceptions,16
machias-g1125,hold_slack_ns,0.00802
machias-g1125,max_delays_ns,10.888
machias-g1125,period_ns,0.888
machias-g1125,power_mw,287.979
machias-g1125,setup_slack_ns,0.011736
machias-g1125,synth_cells,33931
machias-g1125,timed_endpoints,20798
machias-g1125,wire_length_um,734327
