set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# cells and macros over the die, without the wires that would hide them; a routed picture keeps
# the signal layers and leaves out the rails of M1 and M2
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
set options {}
if {[info exists ::env(WIRES)]} {
    set hidden {M1 V1 M7 M8 M9 V7 V8}
    foreach group {Nets/Power Nets/Ground Blockages/Routing} { lappend options -display_option [list $group false] }
}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $::env(IMAGE)
