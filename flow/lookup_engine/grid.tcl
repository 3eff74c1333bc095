source flow/lookup_engine/libraries.tcl
read_db $build/2_1_floorplan.odb
read_constraints

# taps
# Every row end and every 25 um of row gets a tap, so no cell is more than 30 um from one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 under every row, M5 straps over the whole engine and M6 straps outside
# the top's band. The top feeds the engine from its M7 grid onto the M6 straps, which are the
# block's supply pins, and M5 carries the supply across the band.
set block [ord::get_db_block]
set side [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set third [expr {round($side / 3 / 0.064) * 0.064}]
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins {M5 M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5 \
    -number_of_straps [expr {int(($third - 0.5 - 0.672) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset [expr {2 * $third + 0.5}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# Their supply pins run on M4 across the macro. Upright macros meet the M5 straps; on the
# turned macros of the north and south edges the pins run along M5, so M6 meets them there.
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid upright_macros -layers {M4 M5}
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -default -orient {R90 R270 MXR90 MYR90} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid turned_macros -layers {M4 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_2_grid.odb
write_def $build/2_2_grid.def
