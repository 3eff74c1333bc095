source flow/lookup_engine/libraries.tcl
read_db $build/2_3_scan.odb
read_constraints

# The cells fill under a third of the core outside the macros, so a target density of 0.6
# keeps the compare logic together in the middle instead of spreading it to the edges.
global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_global.odb
write_def $build/3_1_global.def
