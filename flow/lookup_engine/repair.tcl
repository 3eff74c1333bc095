source flow/lookup_engine/libraries.tcl
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# electrical repair on the built tree
repair_design

# setup at SS, then hold at FF
# Hold is closed 10 ps past the uncertainty, because flat timing adds the top's wires at the
# pins and reads hold inside the engine a few picoseconds worse than the engine alone.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/4_2_repaired.odb
write_def $build/4_2_repaired.def
