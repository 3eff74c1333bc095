source flow/lookup_engine/libraries.tcl
read_db $build/3_2_stitch.odb
read_constraints

# The test controls are freed of their case analysis for this stage, because buffering and
# repair leave nets under a constant alone, and scan_en and test_mode reach every flop and
# every clock gate.
unset_case_analysis [get_ports {scan_en test_mode}]

# ports
# Every port that switches meets a buffer of its own next to its pin.
buffer_ports -inputs -outputs

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair against ideal clocks, before the tree
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

write_db $build/3_3_placed.odb
write_def $build/3_3_placed.def
