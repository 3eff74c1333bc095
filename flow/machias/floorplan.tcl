source flow/machias/libraries.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/machias.v"}]
read_verilog $netlist
link_design machias
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl

# outline
# Engine columns step by a multiple of 1.728 um, the common pitch of the
# sites and the vertical tracks, so every copy lands its pins on track.
set block [ord::get_db_block]
set engine [[ord::get_db] findMaster lookup_engine]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set engine_height [ord::dbu_to_microns [$engine getHeight]]
set edge_x 5.184
set edge_y 5.4
set spine 32.4
set column [expr {ceil(($engine_width + 10.0) / 1.728) * 1.728}]
set die_width [expr {ceil((2 * $edge_x + 3 * $column + $engine_width) / 0.216) * 0.216}]
set die_height [expr {ceil((2 * $edge_y + 2 * $engine_height + $spine) / 0.27) * 0.27}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# engines
# Engines 0 to 3 face the north edge as drawn and 4 to 7 are mirrored
# about the x axis, so every pipe edge faces the die edge.
set south_y $edge_y
set north_y [expr {$die_height - $edge_y - $engine_height}]
for {set pipe 0} {$pipe < 8} {incr pipe} {
    set x [expr {$edge_x + ($pipe % 4) * $column}]
    if {$pipe < 4} {
        place_macro -macro_name u_engine$pipe -location "$x $north_y" -orientation R0 -exact
    } else {
        place_macro -macro_name u_engine$pipe -location "$x $south_y" -orientation MX -exact
    }
    [$block findInst u_engine$pipe] setPlacementStatus FIRM
}

# rows and taps
# Row pieces in the channels and beside the outer engines are too narrow
# for a tap and are dropped, so the channels carry wires only.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# pins
for {set pipe 0} {$pipe < 8} {incr pipe} {
    set box [[$block findInst u_engine$pipe] getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set side [expr {$pipe < 4 ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names [get_ports pipe${pipe}_*] -region $side:$left-$right
}
set_io_pin_constraint -pin_names [get_ports {cmd_* ring_* clk ring_clk rst_n ring_rst_n scan_* test_mode}] \
    -region left:*
place_pins -hor_layers M4 -ver_layers M5 -exclude right:*

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
