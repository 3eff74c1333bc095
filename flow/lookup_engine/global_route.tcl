source flow/lookup_engine/libraries.tcl
read_db $build/4_2_repaired.odb
set ::clock_tree_built 1
read_constraints

# layers
# Signals route on M2 to M6 and clock trunks on M4 to M6. The M6 obstruction over the band
# keeps the top's tracks free, and M7 and above belong to the top.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routes' parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental

# antennas
# The kit's technology LEF has no antenna rules and the library no diode, so this only
# confirms that nothing is reported.
set antennas [check_antennas -report_file $build/reports/5_1_antenna.rpt]
if {$antennas > 0} { error "global route: $antennas antenna violations, and the kit has no diode" }

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1 -scenes SS > $build/reports/5_1_setup_ends.txt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 -scenes SS > $build/reports/5_1_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 -scenes FF > $build/reports/5_1_hold_ends.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
