set platform $::env(FLOW_HOME)/platforms/asap7
set build build/machias
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/lookup_engine/abstract/lookup_engine.lef"}]
set engine_lib [expr {[info exists ::env(ENGINE_LIB)] ? $::env(ENGINE_LIB) : "build/lookup_engine/views/lookup_engine_ss.lib"}]

set_thread_count 4

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $engine_lef

# slow corner
foreach vt {LVT SLVT RVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $engine_lib

# The smallest drives are hard to route and the scan twins and clock gates
# come only from the netlist and the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
