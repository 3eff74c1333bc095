source flow/lookup_engine/libraries.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef

# the port budgets as timed on the routed engine, reference registers resolved
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? "constraints/lookup_engine_shift.sdc" : "constraints/lookup_engine.sdc"}]
file mkdir $build/views
write_sdc $build/views/lookup_engine_$mode.sdc
