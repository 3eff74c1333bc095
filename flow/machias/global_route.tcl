source flow/machias/libraries.tcl
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M6

# layers
# Signals stop at M7 because M8 and M9 carry the grid, and clocks keep to M6
# and M7. Over each engine only the M6 band next to the spine is open to the
# top, which the engine's abstract gives as M6 obstruction over the rest.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A router that can hold nets to layers is given its own hook here.
if {[info exists ::env(LONG_NET_HOOK)]} {
    source $::env(LONG_NET_HOOK)
}

file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# repair on global routes
# The routes of the cells that repair adds or moves are updated at the end.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repaired.rpt
check_placement -verbose

# antennas
# The kit's technology LEF carries no antenna rules, so the check is run
# for the record and finds nothing to repair.
set antenna_violations [check_antennas -report_file $build/reports/5_1_antenna.rpt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $build/reports/5_1_antenna_repaired.rpt
}

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def

# reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -sort_by_slack
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -sort_by_slack
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
