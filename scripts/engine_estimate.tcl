# the engine's netlist and parasitics from one of its databases: extracted where it is routed, else estimated
#   DATABASE= NETLIST= SPEF=
foreach name {DATABASE NETLIST SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
if {![file readable $::env(DATABASE)]} {
    puts "FAIL: $::env(DATABASE) cannot be read"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz]
    }
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32} {
    read_liberty $nldm/$sram.lib
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    puts "engine parasitics: extracted from the routed database"
} elseif {![catch {estimate_parasitics -global_routing -spef_file $::env(SPEF)}]} {
    puts "engine parasitics: estimated from global routes"
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
    puts "engine parasitics: estimated from the placement"
}
write_verilog $::env(NETLIST)
