source flow/lookup_engine/libraries.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints

# The last misses are mended on the routed database, timed on extracted wires at SS and FF.
# Hold is aimed 5 ps past the uncertainty, the margin that flat timing takes inside the engine.
proc extract_and_report {stage} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$stage.spef
    read_spef $::build/$stage.spef
    # The port budgets count from the register nearest the mean clock arrival, which is
    # chosen when the constraints are read, so they are read again on the extracted tree.
    read_constraints
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1 > $::build/reports/${stage}_setup_ends.txt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 > $::build/reports/${stage}_hold_ends.txt
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}
file mkdir $build/reports
extract_and_report 5_3_before

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed slack: setup %.1f ps, hold %.1f ps" $setup $hold]
# A router that can limit its setup repair to the failing paths is given those options here.
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
# Setup is aimed 5 ps past zero as well, because the sign-off times one corner at a time and
# can take another reference register for the port budgets than a session with two corners.
if {$setup < 5 || $hold < 5} {
    global_route -start_incremental
    if {$hold < 5} { repair_timing -hold -hold_margin 5 }
    if {$setup < 5} { repair_timing -setup -setup_margin 5 {*}$setup_options }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
        -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
    extract_and_report 5_3_after
}

write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
