source flow/machias/libraries.tcl
read_db $build/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell rows
# M5 straps lift the rails to the M8 and M9 mesh. M6 and M7 stay free for
# the spine's east-west and north-south buses.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engines
# The mesh drops onto each engine's M6 straps from M9, so the stacked vias
# pass only M7 and M8 and never the engine's own layers.
define_pdn_grid -name engines -macro -cells lookup_engine -halo {2 2 2 2}
add_pdn_connect -grid engines -layers {M6 M9} -cut_pitch {0.34 0.08}

pdngen

write_db $build/2_2_power.odb
write_def $build/2_2_power.def
