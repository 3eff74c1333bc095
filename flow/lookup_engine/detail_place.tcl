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

write_db $build/3_3_placed.odb
write_def $build/3_3_placed.def
