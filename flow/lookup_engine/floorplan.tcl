source flow/lookup_engine/libraries.tcl
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/lookup_engine.v"}]
read_verilog $netlist
link_design lookup_engine
read_constraints

# outline
# The engine is square, sized for 54% of the core under macros and cells together, on a
# 1.08 um grid that holds whole rows and sites.
set side 158.76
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
# Every macro has its pins on one long edge, which faces the compare logic in the middle.
# The fully specified banks take one side each, bank 0 west and then clockwise. The
# wildcarded banks stand above the west and east banks. The header and node memories share
# the pipe edge (north) with bank 1, where the walk starts, and the node memory keeps open
# core in front of its dense pins.
lassign [instances_of fakeram_256x128] bank0 bank1 bank2 bank3
lassign [instances_of fakeram7_64x256] wild0 wild1
set node [instances_of fakeregfile_32x46]
set header [instances_of fakeram7_256x32]

set gap 2.0
place_macro -macro_name $bank0 -location [list 0 0] -orientation MY
place_macro -macro_name $wild0 -location [list 0 [expr {84 + $gap}]] -orientation MY
place_macro -macro_name $bank2 -location [list [expr {$side - 16.72}] 0] -orientation R0
place_macro -macro_name $wild1 -location [list [expr {$side - 33.25}] [expr {84 + $gap}]] -orientation R0
place_macro -macro_name $bank3 -location [list [expr {($side - 84) / 2}] 0] -orientation R270
place_macro -macro_name $header -location [list 0 [expr {$side - 8.36}]] -orientation R90
place_macro -macro_name $bank1 -location [list [expr {$side - 84}] [expr {$side - 16.72}]] -orientation R90
set node_x [expr {(42 + $side - 84) / 2 - 8.4}]
place_macro -macro_name $node -location [list $node_x [expr {$side - 6.08}]] -orientation R90

# keep-outs
# A 2 um halo keeps cells off every macro edge. The strips beside the node memory are too
# narrow for rows with taps, so they are blocked as well.
proc keep_out {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    odb::dbBlockage_create $block \
        [expr {max([$die xMin], round($x1 * $dbu))}] [expr {max([$die yMin], round($y1 * $dbu))}] \
        [expr {min([$die xMax], round($x2 * $dbu))}] [expr {min([$die yMax], round($y2 * $dbu))}]
}
set halo 2.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    keep_out [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]
}
keep_out 42 [expr {$side - 6.08 - $halo}] [expr {$side - 84}] $side

# top's band on M6
# The middle third of the M6 tracks is left to the top's key and write buses. M6 stays
# with the engine over the north and south macros, whose turned supply pins it meets.
set third [expr {round($side / 3 / 0.064) * 0.064}]
odb::dbObstruction_create $block [$tech findLayer M6] 0 [expr {round($third * $dbu)}] \
    [expr {round($side * $dbu)}] [expr {round(2 * $third * $dbu)}]
set_routing_layers -signal M2-M6 -clock M4-M6

# pins
# Pins stand on M5 tracks, the pipe on the north edge and the spine on the south edge. Spine
# pins keep clear of the corner banks so that their wires start in open core.
proc edge_pins {names y x_from x_to} {
    set count [llength $names]
    set pitch [expr {($x_to - $x_from) / double($count)}]
    set index 0
    foreach name $names {
        set x [expr {$x_from + ($index + 0.5) * $pitch}]
        set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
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
edge_pins $pipe $side 1.0 [expr {$side - 1.0}]

# The consume offers and grants sit at the middle of the spine edge with the clock between
# them. Read-back goes west towards the update engine, the maintenance bus east.
set consume [concat cons0_valid [bus cons0_id 10] cons0_tree [bus cons0_leaf 7] [bus cons0_slot 1] \
    grant0 clk grant1 \
    cons1_valid [bus cons1_id 10] cons1_tree [bus cons1_leaf 7] [bus cons1_slot 1]]
set west [concat scan_en test_mode [bus scan_in 4] [bus scan_out 4] ring_rst_n ring_clk \
    ring_in_valid [bus ring_in_data 15] \
    rb_valid rb_hit rb_tree [bus rb_leaf 7] [bus rb_slot 1] [bus rb_ecc 1] [bus rb_fs_leaf 7] \
    [bus rb_wc_leaf 5] [bus rb_node 29] [bus rb_header 31] [bus rb_entry 119] \
    lk_valid [bus lk_fs_leaf 7] [bus lk_wc_leaf 5]]
set east [concat core_rst_n xing_rst_n rst_n win [bus maint_op 2] maint_tree [bus maint_leaf 7] \
    [bus maint_slot 1] [bus maint_data 127] [bus ring_node 3] \
    ring_out_valid [bus ring_out_data 15]]
set middle [expr {$side / 2}]
set consume_half [expr {[llength $consume] * 0.1}]
set spine_from [expr {16.72 + $halo + 1.0}]
set spine_to [expr {$side - 16.72 - $halo - 1.0}]
edge_pins $consume 0 [expr {$middle - $consume_half}] [expr {$middle + $consume_half}]
edge_pins $west 0 $spine_from [expr {$middle - $consume_half - 0.5}]
edge_pins $east 0 [expr {$middle + $consume_half + 0.5}] $spine_to

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins without a place: $unplaced" }

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
