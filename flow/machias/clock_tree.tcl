source flow/machias/libraries.tcl
read_db $build/3_3_placed.odb
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# clock trees
# The engines' clk and ring_clk pins are sinks that carry the insertion
# delay of their timing views, so the tree reaches the engines' registers
# together with the top's own. The skew bound is the specification's spread
# at the eight engine pins (Clocking), which the tree builder would otherwise
# spend on data paths.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
    -max_skew 20 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# constraints again, on the built tree
set ::clock_tree_built 1
read_sdc constraints/machias_func.sdc

# repair at both corners
# A small hold margin covers the extraction that follows routing.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def

# reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -sort_by_slack
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -sort_by_slack
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
