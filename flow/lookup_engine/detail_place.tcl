source flow/lookup_engine/libraries.tcl
read_db $build/3_2_stitch.odb
read_constraints

# electrical repair
# scan_en reaches every flop and gets its buffer tree here, with the other long nets.
estimate_parasitics -placement
repair_design

# setup repair against ideal clocks, before the tree
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/reports/3_3_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/3_3_hold.txt
report_worst_slack -max
report_tns -max
report_design_area

write_db $build/3_3_placed.odb
write_def $build/3_3_placed.def
