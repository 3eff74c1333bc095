set platform $::env(FLOW_HOME)/platforms/asap7
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/lookup_engine/abstract/lookup_engine.lef"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $engine_lef
read_def $::env(DEF)

# metal hidden, so the cells and engines show, but for the layers that SHOW names
set shown [expr {[info exists ::env(SHOW)] ? $::env(SHOW) : ""}]
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {$layer in $shown} continue
    lappend hidden -display_option [list "Layers/$layer" false]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$hidden [file normalize $::env(IMAGE)]
