set platform $::env(FLOW_HOME)/platforms/asap7
set build build/lookup_engine
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}

# timing corners, the slow one unless CORNERS names others (SS, TT, FF); repair loads SS and FF
# together, and each timing view is written in a session with its corner alone
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach scene $corners {
    set files {}
    foreach vt {LVT SLVT RVT} {
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${scene}_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${scene}_nldm_*.lib.gz]] 0]
        }
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32} {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    foreach file $files {
        if {[llength $corners] > 1} { read_liberty -corner $scene $file } else { read_liberty $file }
    }
}

# Weak drives are hard to reach on M1, and scan flops and clock gates come only from the
# netlist and the scan swap. RVT stays out of setup repair so that it is left for hold.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}

# Clock wires are routed on M5 and M6, whose resistance is well under the platform's estimate.
proc read_constraints {} {
    read_sdc constraints/lookup_engine.sdc
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# supply pins left off their nets stop the flow; check_power_grid looks only at the grid's own shapes
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ([$net getName] ne "VDD" && [$net getName] ne "VSS")} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins on no supply net, first [lindex $open 0]" }
}
