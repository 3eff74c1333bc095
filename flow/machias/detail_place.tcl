source flow/machias/libraries.tcl
read_db $build/3_2_stitch.odb
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# repair
estimate_parasitics -placement
repair_design
# Pin swaps and rebuilt cones are allowed, since they took the consume
# arbiter from -58 ps to -6 ps. A router that can keep the gates in front of
# reset inputs as written, for the register-by-register checks, is told so
# in its own hook.
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_3_placed.odb
write_def $build/3_3_placed.def

# reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
