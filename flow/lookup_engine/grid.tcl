source flow/lookup_engine/libraries.tcl
read_db $build/2_1_floorplan.odb
read_constraints
set tech [[ord::get_db] getTech]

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
# Rails on M1 and M2 under every row, and straps on M5 and M6 with VDD centred at 2.7 + 5.4k um
# and VSS at 5.4k um. The M6 straps are the block's supply pins, and the pattern maps onto
# itself under the south row's mirror, so the top's M8 straps land on them in both rows.
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.64 -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.556 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# Every macro stands upright, so its M4 supply pins run east to west and cross the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# The node memory is 6.08 um wide, so the core straps cross it once for each supply, and its
# thin M4 rails would carry all of its current to them. It gets M5 straps of its own every
# 0.54 um, on the pattern of the core straps (VDD at 2.64 + 1.08k um), which it meets.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    set node_left [expr {[[$inst getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
    set first [expr {2.64 + 1.08 * ceil(($node_left + 0.06 - 2.64) / 1.08)}]
    define_pdn_grid -name node_memory -voltage_domains CORE -macro -instances [$inst getName] \
        -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid node_memory -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 \
        -offset [expr {$first - $node_left}] -starts_with POWER
    add_pdn_connect -grid node_memory -layers {M4 M5}
    add_pdn_connect -grid node_memory -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

# top's band on M6
# The third of the M6 tracks next to the spine edge, y = 0 to 50.4, carries the top's
# maintenance bus, so the engine routes no signal on M6 there. The blockage fills the gaps
# between the supply straps, which stay. It stops 72 nm short of each strap, the spacing that
# wide M6 needs from a blockage, and a gap that narrow holds no M6 wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
set band_top [expr {round(50.4 * $dbu)}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            if {[$box yMin] < $band_top} { lappend straps [list [$box yMin] [$box yMax]] }
        }
    }
}
set clearance [expr {round(0.072 * $dbu)}]
set low 0
foreach strap [lsort -integer -index 0 -unique $straps] {
    lassign $strap strap_low strap_high
    if {$strap_low - $clearance > $low} {
        odb::dbObstruction_create $block [$tech findLayer M6] 0 $low $width [expr {min($strap_low - $clearance, $band_top)}]
    }
    set low [expr {max($low, $strap_high + $clearance)}]
}
if {$low < $band_top} { odb::dbObstruction_create $block [$tech findLayer M6] 0 $low $width $band_top }

write_db $build/2_2_grid.odb
write_def $build/2_2_grid.def
