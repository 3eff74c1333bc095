source flow/machias/libraries.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/machias.v"}]
read_verilog $netlist
link_design machias
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl

# outline
# The columns of the Machias-EXP specification (Top outline) start at
# 16.2 um and step by 156.6 um. Each is moved up to a multiple of 0.432 um,
# the common pitch of the sites and of M1, M3 and M5, so that the engines'
# M5 pins land on the top's tracks.
set block [ord::get_db_block]
set engine [[ord::get_db] findMaster lookup_engine]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set engine_height [ord::dbu_to_microns [$engine getHeight]]
set port_strip 5.4

# The spine is twice the height in the specification (Spine), so that the
# consume arbiter and its slot bits form a block at the centre rather than
# a strip along the spine.
set spine 43.2
set die_width 639.9
set die_height [expr {2 * $port_strip + 2 * $engine_height + $spine}]
# The core stops one row short of the north and south edges, so the rails
# of its outer rows and the straps that end on them stay inside the die.
set row 0.27
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $row $die_width [expr {$die_height - $row}]" \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# engines
# Engines 0 to 3 face the north edge as drawn and 4 to 7 are mirrored
# about the x axis, so every pipe edge faces the die edge.
set south_y $port_strip
set north_y [expr {$port_strip + $engine_height + $spine}]
for {set pipe 0} {$pipe < 8} {incr pipe} {
    set x [expr {ceil((16.2 + ($pipe % 4) * 156.6) / 0.432) * 0.432}]
    if {$pipe < 4} {
        place_macro -macro_name u_engine$pipe -location "$x $north_y" -orientation R0 -exact
    } else {
        place_macro -macro_name u_engine$pipe -location "$x $south_y" -orientation MX -exact
    }
    [$block findInst u_engine$pipe] setPlacementStatus FIRM
}

# rows and taps
# Row pieces in the channels and at the east edge are too narrow for a
# tap and are dropped, so the channels carry wires only.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# pipe pins
# Each pipe pin sits on the M7 track nearest its engine pin, so the
# connection is a straight drop through the port strip.
for {set pipe 0} {$pipe < 8} {incr pipe} {
    set inst [$block findInst u_engine$pipe]
    set edge_y [expr {$pipe < 4 ? $die_height : 0}]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match pipe_* $name]} continue
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set x [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
        place_pin -pin_name [string map [list pipe_ pipe${pipe}_] $name] -layer M7 \
            -location "$x $edge_y" -pin_size {0.032 0.4} -force_to_die_boundary
    }
}

# west pins
# The command port is centred on the spine's centre line with the clocks,
# resets and test controls beside it, and the ring and scan pins outside.
set centre [expr {$port_strip + $engine_height + $spine / 2}]
set_io_pin_constraint -pin_names [get_ports {cmd_*}] \
    -region left:[expr {$centre - 9.5}]-[expr {$centre + 9.5}]
set_io_pin_constraint -pin_names [get_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}] \
    -region left:[expr {$centre + 9.5}]-[expr {$centre + 11.5}]
set_io_pin_constraint -pin_names [get_ports {ring_in_* ring_out_*}] \
    -region left:[expr {$centre + 11.5}]-[expr {$centre + 20}]
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] \
    -region left:[expr {$centre - 26}]-[expr {$centre - 9.5}]
place_pins -hor_layers {M4 M6} -ver_layers M7 -exclude right:* -exclude top:* -exclude bottom:*

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
