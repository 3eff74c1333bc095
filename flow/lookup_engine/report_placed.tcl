source flow/lookup_engine/libraries.tcl
read_db $build/3_3_placed.odb
read_constraints

# Timed in a session of its own, from the saved database, at the slow corner with ideal clocks.
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 > $build/reports/3_3_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/reports/3_3_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > $build/reports/3_3_hold_ends.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
