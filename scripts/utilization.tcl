# Run in openroad: DEF=final.def openroad -exit scripts/utilization.tcl

# the specification's 54%, with the floorplan check's band of five points either way
set target 54.0
set band 5.0

if {[catch {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32} {
        read_lef $platform/lef/$macro.lef
    }
    if {![file exists $::env(DEF)]} { error "no DEF at $::env(DEF)" }
    read_def $::env(DEF)
} message]} {
    puts "FAIL: cannot read the layout: $message"
    exit 1
}

# cells, taps and macros over the core, without fill
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set counts [dict create macro 0 cell 0 tap 0 fill 0]
set areas [dict create macro 0.0 cell 0.0 tap 0.0 fill 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    if {[string match TAPCELL* [$master getName]]} { set kind tap }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { set kind fill }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
if {![dict get $counts cell] || !$core_area} {
    puts "FAIL: no cells or no core in $::env(DEF)"
    exit 1
}
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "cells %d (%.0f um2), taps %d (%.0f um2), macros %d (%.0f um2), fill %d, core %.0f um2" \
    [dict get $counts cell] [dict get $areas cell] [dict get $counts tap] [dict get $areas tap] \
    [dict get $counts macro] [dict get $areas macro] [dict get $counts fill] $core_area]
set line [format "utilization %.1f%% against %.0f%% +- %.0f" $utilization $target $band]
if {abs($utilization - $target) > $band} {
    puts "FAIL: $line"
    exit 1
}
puts "ok: $line"
