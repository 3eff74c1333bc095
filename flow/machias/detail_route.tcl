source flow/machias/libraries.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl

file mkdir $build/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/5_2_route_drc.rpt -verbose 1

write_db $build/5_2_route.odb
write_def $build/5_2_route.def

# reports on extracted wires
# The timer sees an extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef $build/5_2_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -sort_by_slack
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -sort_by_slack
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
