# openroad -exit scripts/check_top_floorplan.tcl, from the project's root
# DEF (default build/machias/3_3_placed.def) and ENGINE_LEF name the inputs.

set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/machias/3_3_placed.def"}]
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/lookup_engine/abstract/lookup_engine.lef"}]
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

foreach file [list $def $engine_lef] {
    if {![file readable $file]} {
        puts "FAIL: $file cannot be read"
        exit 1
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $engine_lef
read_def $def
set block [ord::get_db_block]

# outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict [expr {$aspect >= 1.75 && $aspect <= 2.25}] [format "die %.2f x %.2f um, aspect %.2f (about 2:1)" $die_width $die_height $aspect]

# engines
set engines {}
for {set pipe 0} {$pipe < 8} {incr pipe} {
    set inst [$block findInst u_engine$pipe]
    if {$inst eq "NULL"} {
        verdict 0 "u_engine$pipe is missing"
        continue
    }
    dict set engines $pipe [$inst getBBox]
    set wanted [expr {$pipe < 4 ? "R0" : "MX"}]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict [expr {[$inst getOrient] eq $wanted && $placed}] "u_engine$pipe orientation [$inst getOrient] ([$inst getPlacementStatus]), $wanted wanted"
}
if {[dict size $engines] != 8} {
    puts "FAIL: not every engine is in the layout"
    exit 1
}
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set channel [microns [expr {[[dict get $engines $east] xMin] - [[dict get $engines $west] xMax]}]]
        verdict [expr {$channel > 0 && $channel <= 12.0}] [format "channel u_engine%d to u_engine%d %.2f um (at most 12)" $west $east $channel]
    }
}
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set north [dict get $engines $pipe]
    set south [dict get $engines [expr {$pipe + 4}]]
    verdict [expr {[$north xMin] == [$south xMin] && [$north yMin] > [$south yMax]}] "u_engine$pipe stands over u_engine[expr {$pipe + 4}]"
}

# rows and utilization
# The spine is sized for its cells at 40% density (Machias-EXP specification,
# Spine), which bounds the top's rows as a whole. No row may stand in a
# channel between two engines.
set utilization_max [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 40.0}]
set row_area 0
set in_channel 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    foreach row_pair {{0 1 2 3} {4 5 6 7}} {
        foreach west [lrange $row_pair 0 end-1] east [lrange $row_pair 1 end] {
            set west_box [dict get $engines $west]
            set east_box [dict get $engines $east]
            if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] && [$box yMin] >= [$west_box yMin] && [$box yMax] <= [$west_box yMax]} {
                incr in_channel
            }
        }
    }
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
verdict [expr {$utilization <= $utilization_max}] [format "cells %.0f um2 over %.0f um2 of rows, %.1f%% (at most %.0f%%)" $cell_area $row_area $utilization $utilization_max]
verdict [expr {$in_channel == 0}] "$in_channel rows in the channels between engines"

# pins
set misplaced {}
set counts {west 0 east 0 pipes 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$x <= 0.5 ? "west" : $x >= $die_width - 0.5 ? "east" : $y >= $die_height - 0.5 ? "north" : $y <= 0.5 ? "south" : "inside"}]
    foreach shape [$bterm getBPins] {
        foreach pin_box [$shape getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > 7} { lappend misplaced "$name on [[$pin_box getTechLayer] getName]" }
        }
    }
    if {$side eq "east"} { dict incr counts east }
    if {[regexp {^pipe(\d)_} $name -> pipe]} {
        set engine [dict get $engines $pipe]
        set wanted [expr {$pipe < 4 ? "north" : "south"}]
        if {$side ne $wanted || $x < [microns [$engine xMin]] || $x > [microns [$engine xMax]]} {
            lappend misplaced "$name at [format %.2f $x] $side"
        }
        dict incr counts pipes
    } else {
        if {$side ne "west"} { lappend misplaced "$name on the $side edge" }
        dict incr counts west
    }
}
verdict [expr {[dict get $counts pipes] == 8 * 145}] "[dict get $counts pipes] pipe pins (1160 wanted)"
verdict [expr {[dict get $counts east] == 0}] "no pin on the east edge"
verdict [expr {[llength $misplaced] == 0}] "pins on their edges and over their engines, up to M7: [llength $misplaced] astray [lrange $misplaced 0 9]"

# layers
# The routed layers are read from the DEF's NETS section, which the database
# gives only wire by wire.
set top_signal 0
set handle [open $def]
set in_nets 0
while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    foreach {match level} [regexp -all -inline {(?:ROUTED|NEW) M(\d)} $line] {
        set top_signal [expr {max($top_signal, $level)}]
    }
}
close $handle
verdict [expr {$top_signal <= 7}] "highest signal wire layer: [expr {$top_signal ? "M$top_signal" : "none routed yet"}] (M7 at most)"
set settings [exec cat {*}[glob flow/machias/*.tcl]]
verdict [regexp {set_routing_layers -signal M2-M7} $settings] "the flow routes signals on M2 to M7"

set supply_layers {}
set engine_vias [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    if {$net eq "NULL"} {
        verdict 0 "a supply net is missing"
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                dict for {pipe engine} $engines {
                    if {[$shape xMin] >= [$engine xMin] && [$shape xMax] <= [$engine xMax] && [$shape yMin] >= [$engine yMin] && [$shape yMax] <= [$engine yMax]} {
                        dict set engine_vias $pipe [$net getName] 1
                    }
                }
                continue
            }
            dict set supply_layers [[$shape getTechLayer] getName] 1
        }
    }
}
verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "supply straps on M8 and M9 ([lsort [dict keys $supply_layers]])"
for {set pipe 0} {$pipe < 8} {incr pipe} {
    verdict [expr {[dict exists $engine_vias $pipe VDD] && [dict exists $engine_vias $pipe VSS]}] "the grid drops into u_engine$pipe on both supplies"
}

# scan chains of the top's own flops
proc through_buffers {net direction} {
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} continue
            if {$direction eq "forward" && [$iterm isInputSignal]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$next eq "NULL"} { return $net }
        set net $next
    }
    return $net
}
for {set chain 0} {$chain < 3} {incr chain} {
    set in_net [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet] forward]
    set out_net [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet] backward]
    set enters 0
    set leaves 0
    if {$in_net ne "NULL"} {
        foreach iterm [$in_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set enters 1 }
        }
    }
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { set leaves 1 }
        }
    }
    verdict [expr {$enters && $leaves}] "top chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through scan flops"
}

if {$failures} {
    puts "$failures failed"
    exit 1
}
puts "all passed"
