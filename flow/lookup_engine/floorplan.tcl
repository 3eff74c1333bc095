source flow/lookup_engine/libraries.tcl
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/lookup_engine.v"}]
read_verilog $netlist
link_design lookup_engine
read_constraints

# outline
# 151.2 um a side is 560 rows and 2,800 sites, the square that holds the macros and the cells
# at 54%. The core fills the outline, since the engine has no ring and its pins lie on it.
set side 151.2
initialize_floorplan -die_area "0 0 $side $side" -core_area "0 0 $side $side" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    if {![llength $found]} { error "floorplan: no instance of $master" }
    lsort -dictionary $found
}

# macros
# Every SRAM has its pins on M4 along one long edge, and M4 runs east to west, so every macro
# stands upright with that edge vertical: a pin on a turned macro can only be reached by a via
# whose M4 landing runs into the macro's own obstruction. A side of 151.2 um cannot hold two
# 84 um banks, so the four fully specified banks stand in four columns along the pipe edge:
# banks 0 and 2 at the west and east edges, banks 1 and 3 back to back in the middle, each
# pair facing a 41 um channel that holds its correction and compare logic. The wildcarded banks
# take the south-west and south-east corners, facing inward, with their read data pins, which
# crowd one end of the pin edge, at the north end. The header and node memories stand in the
# east channel between banks 3 and 2, facing west, because in the middle of the spine side
# they cut the read-back logic in two; the consume logic stays at the middle of the spine edge.
lassign [instances_of fakeram_256x128] bank0 bank1 bank2 bank3
lassign [instances_of fakeram7_64x256] wild0 wild1
set node [instances_of fakeregfile_32x46]
set header [instances_of fakeram7_256x32]

place_macro -macro_name $bank0 -location {0 67.2} -orientation MY
place_macro -macro_name $bank1 -location {57.88 67.2} -orientation R0
place_macro -macro_name $bank3 -location {76.6 67.2} -orientation MY
place_macro -macro_name $bank2 -location {134.48 67.2} -orientation R0
place_macro -macro_name $wild0 -location {0 0} -orientation R180
place_macro -macro_name $wild1 -location {117.95 0} -orientation MX
place_macro -macro_name $header -location {112.0 67.2} -orientation R0
place_macro -macro_name $node -location {112.0 48.8} -orientation R0

# every macro inside the die and clear of the others
set die [$block getDieArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "floorplan: [$inst getName] lies outside the die"
    }
    foreach other $placed {
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# keep-outs
# A 2 um halo keeps cells off every macro edge.
set halo 2.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max(0, [$box xMin] - round($halo * $dbu))}] [expr {max(0, [$box yMin] - round($halo * $dbu))}] \
        [expr {min(round($side * $dbu), [$box xMax] + round($halo * $dbu))}] \
        [expr {min(round($side * $dbu), [$box yMax] + round($halo * $dbu))}]
}
set_routing_layers -signal M2-M6 -clock M4-M6

# pins
# Pins stand on M5 tracks, the pipe over bank 1 on the north edge and everything else on the
# south edge. The spine edge holds three groups: read-back with the ring, scan and raw resets
# to the west, towards the update engine; the consume offers and grants round the clock at the
# middle; and the maintenance bus to the east.
# The M5 straps of the grid stand at 2.64 + 2.7k um and start 1 um inside the edge, so a pin
# on a track next to one could only leave upward, through the top's band on M6. Such tracks
# are skipped, and the pins are spread over the tracks that are left.
proc edge_pins {names y x_from x_to} {
    set tracks {}
    for {set x [expr {0.012 + ceil(($x_from - 0.012) / 0.048) * 0.048}]} {$x <= $x_to} {set x [expr {$x + 0.048}]} {
        set offset [expr {fmod($x - 2.64, 2.7)}]
        if {$offset < 0} { set offset [expr {$offset + 2.7}] }
        if {$offset > 0.15 && $offset < 2.55} { lappend tracks $x }
    }
    if {[llength $tracks] < [llength $names]} { error "floorplan: [llength $names] pins for [llength $tracks] tracks" }
    set index 0
    foreach name $names {
        set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / [llength $names])}]]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.288} -force_to_die_boundary
        incr index
    }
}
proc bus {name high {low 0}} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}

set pipe [concat pipe_req_valid pipe_req_ready [bus pipe_req_key 103] [bus pipe_req_tag 7] \
    pipe_rsp_valid pipe_rsp_hit [bus pipe_rsp_id 10] [bus pipe_rsp_action 9] [bus pipe_rsp_tag 7]]
edge_pins $pipe $side 42.0 126.0

set west [concat scan_en test_mode [bus scan_in 4] [bus scan_out 4] rst_n ring_rst_n ring_clk \
    [bus ring_node 3] ring_in_valid [bus ring_in_data 15] ring_out_valid [bus ring_out_data 15] \
    rb_valid rb_hit rb_tree [bus rb_leaf 7] [bus rb_slot 1] [bus rb_ecc 1] [bus rb_header_ecc 1] [bus rb_node_ecc 1] \
    rb_other_bad [bus rb_fs_leaf 7] \
    [bus rb_wc_leaf 5] [bus rb_node 29] [bus rb_header 31] [bus rb_entry 119]]
set consume [concat [bus lk_fs_leaf 7] \
    [bus cons_fs_valid 3] [bus cons_fs_slot 7] [bus grant 3] \
    clk \
    [bus grant 7 4] [bus cons_wc_valid 3] [bus cons_wc_slot 7] \
    lk_valid [bus lk_wc_leaf 5]]
set east [concat core_rst_n xing_rst_n win [bus maint_op 2] maint_tree [bus maint_leaf 7] \
    [bus maint_slot 1] [bus maint_data 127]]
edge_pins $west 0 4.0 60.0
edge_pins $consume 0 60.0 92.0
edge_pins $east 0 92.0 147.0

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins without a place: $unplaced" }

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
