source flow/machias/libraries.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef

# both modes as timed on the routed top, reference registers resolved
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/machias_$mode.sdc
file mkdir $build/block
write_sdc $build/block/machias_$mode.sdc
