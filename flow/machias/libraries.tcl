set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/machias"}]
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/lookup_engine/abstract/lookup_engine.lef"}]
set engine_lib [expr {[info exists ::env(ENGINE_LIB)] ? $::env(ENGINE_LIB) : "build/lookup_engine/views/lookup_engine_ss.lib"}]
set engine_fast_lib [expr {[info exists ::env(ENGINE_FAST_LIB)] ? $::env(ENGINE_FAST_LIB) : "build/lookup_engine/views/lookup_engine_ff.lib"}]

set_thread_count 4

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $engine_lef

# corners
# Setup is repaired at the slow corner and hold at both, so every stage
# carries the two.
define_corners slow fast
foreach {corner tag engine_view} [list slow SS $engine_lib fast FF $engine_fast_lib] {
    foreach vt {LVT SLVT RVT} {
        foreach group {AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz
                       SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $group]
        }
    }
    read_liberty -corner $corner $engine_view
}

# The smallest drives are hard to route and the scan twins and clock gates
# come only from the netlist and the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
