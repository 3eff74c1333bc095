source flow/lookup_engine/libraries.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_3_placed"}]
read_db $build/$stage.odb
set ::timing_view 1
read_constraints

# One corner a session, so that no corner's clock-to-output leaks into another's view. Views
# from the placed engine have ideal clocks and estimated wires.
estimate_parasitics -placement
file mkdir $build/views
set name lookup_engine_[string tolower $corner]
write_timing_model -library_name $name -cell_name lookup_engine $build/views/$name.lib
