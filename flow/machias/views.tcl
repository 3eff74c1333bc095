set platform $::env(FLOW_HOME)/platforms/asap7
set build build/machias
set corner $::env(CORNER)
set tag [string tolower $corner]

# one corner a session, so that no corner's delays leak into another's view
read_db $build/6_final.odb
foreach vt {LVT SLVT RVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
}
read_liberty $build/views/lookup_engine_$tag.lib

# The constraints are read without their driving cells, whose delay would
# otherwise be counted into every arc of the view.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/machias_func.sdc
read_spef $build/6_final.spef

file mkdir $build/block
write_timing_model -library_name machias_$tag -cell_name machias $build/block/machias_$tag.lib
