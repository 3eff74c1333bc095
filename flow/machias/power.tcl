source flow/machias/libraries.tcl
read_db $build/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top grid
# VDD and VSS alternate every 2.7 um on every strap layer, VDD centred at
# 2.7 + 5.4k um of the die. Offsets count from the core, which starts one
# row above the die on the y axis. The M8 straps then lie over the engines' M6 supply pins in
# both rows, since the south row's mirror maps the pattern onto itself.
# The rows' M5 straps climb straight to M8, which leaves M6 in the spine to
# the east-west buses. Straps of M6 over M8 of the same supply made the grid
# generator drop every M6 strap.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.64 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 0.96 -spacing 1.74 -pitch 5.4 -offset 1.95 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 0.96 -spacing 1.74 -pitch 5.4 -offset 2.22 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The kit allows M6 and M7 at most 0.64 um across their routing direction, so
# the stacks keep to five rows of cuts here and two columns over the engines,
# where an M9 strap is 0.96 um wide.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 5
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines
# Each M9 crossing drops one via stack through M8 and M7 onto the engine's
# M6 strap of the same supply.
define_pdn_grid -name engines -macro -cells lookup_engine -halo {2 2 2 2}
add_pdn_connect -grid engines -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

pdngen

write_db $build/2_2_power.odb
write_def $build/2_2_power.def
