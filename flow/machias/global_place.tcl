source flow/machias/libraries.tcl
read_db $build/2_3_scan.odb
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# port buffers
# scan_en and test_mode sit under case analysis in the functional mode, so
# the port buffering passes them over and they get theirs by hand.
buffer_ports
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_port -net_name ${port}_buffered
    }
}

global_placement -timing_driven -density 0.5

write_db $build/3_1_global.odb
write_def $build/3_1_global.def
