source flow/lookup_engine/libraries.tcl
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_constraints

# fill
# Plain fillers of every threshold, since each must match its neighbours, and no decap cells,
# which placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# final checks
file mkdir $build/reports
drt::check_drc -output_file $build/reports/6_final_drc.rpt
set antennas [check_antennas -report_file $build/reports/6_final_antenna.rpt]
if {$antennas > 0} { error "final: $antennas antenna violations" }

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_constraints
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/reports/6_final_hold.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
