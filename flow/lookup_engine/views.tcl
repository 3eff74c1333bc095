source flow/lookup_engine/libraries.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build/$stage.odb
set ::timing_view 1
set ::clock_tree_built 1
read_constraints

# One corner a session, so that no corner's clock-to-output leaks into another's view. The SDC
# is read without its driving cells, whose delay would otherwise be counted into every arc.
# One set of extraction rules serves every corner, so every view reads the final stage's SPEF.
read_spef $build/$stage.spef
file mkdir $build/views
set name lookup_engine_[string tolower $corner]
write_timing_model -library_name $name -cell_name lookup_engine $build/views/$name.lib
