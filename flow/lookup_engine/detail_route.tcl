source flow/lookup_engine/libraries.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints

# Signals stay on M2 to M6, with M1 only for pin access. The band's M6 obstruction holds.
file mkdir $build/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $build/reports/5_2_route_drc.rpt -verbose 1

check_antennas -report_file $build/reports/5_2_antenna.rpt

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
