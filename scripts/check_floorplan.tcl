# Holds the placed engine (DEF) and the flow's settings to the floorplan and scan targets of
# the specification. Run in openroad: DEF=placed.def openroad -exit scripts/check_floorplan.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}
proc pass {text} { puts "ok: $text" }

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

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# outline and utilization
if {abs($width - 151.2) > 0.001 || abs($height - 151.2) > 0.001} {
    fail "outline is $width x $height um, not 151.2 x 151.2"
} else {
    pass "outline 151.2 x 151.2 um"
}
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($macro_area + $cell_area) / ($width * $height)}]
if {[llength $macros] != 8} { fail "[llength $macros] macros, not 8" }
if {$utilization < 49.0 || $utilization > 59.0} {
    fail [format "utilization %.1f%%, more than 5 points from the 54%% target" $utilization]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# keep-outs: no cell within 2 um of a macro, and none under it
set halo [expr {round(2.0 * $dbu)}]
set crowded {}
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        if {[string match TAPCELL* [[$cell getMaster] getName]]} continue
        set other [$cell getBBox]
        if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} {
            lappend crowded "[$cell getName] by [$macro getName]"
        }
    }
}
if {[llength $crowded]} {
    fail "[llength $crowded] cells inside a macro's 2 um halo, first [lindex $crowded 0]"
} else {
    pass "every macro keeps its 2 um halo"
}

# macros upright, each pin edge facing the core with 6 um clear of other macros in front
set clear [expr {round(6.0 * $dbu)}]
foreach macro $macros {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set box [$macro getBBox]
    set pin_x [expr {$sum_x / $count}]
    set pin_y [expr {$sum_y / $count}]
    set gaps [dict create \
        west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
        south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set name "[$macro getName] ([$macro getOrient])"
    if {$edge ni {west east}} {
        fail "$name has its pins on its $edge edge, where M4 cannot reach them"
        continue
    }
    set front [dict get [dict create \
        west [list [expr {[$box xMin] - $clear}] [$box yMin] [$box xMin] [$box yMax]] \
        east [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clear}] [$box yMax]]] $edge]
    lassign $front x1 y1 x2 y2
    if {$x1 < [$die xMin] || $x2 > [$die xMax]} {
        fail "$name faces its pins $edge, onto the die edge"
        continue
    }
    set blocking {}
    foreach other $macros {
        if {$other eq $macro} continue
        set next [$other getBBox]
        if {[$next xMax] > $x1 && [$next xMin] < $x2 && [$next yMax] > $y1 && [$next yMin] < $y2} { lappend blocking [$other getName] }
    }
    if {[llength $blocking]} {
        fail "$name has [join $blocking {, }] within 6 um of its pins"
    } else {
        pass "$name faces its pins $edge, with 6 um clear"
    }
}

# pin sides: pipe on the north edge, the rest on the south edge, consume pins at its middle
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side [expr {$y > $height - 1.0 ? "north" : ($y < 1.0 ? "south" : "east or west")}]
    set wanted [expr {[string match pipe_* $name] ? "north" : "south"}]
    if {$side ne $wanted} { lappend misplaced "$name on the $side edge" }
    if {[regexp {^(cons_|grant)} $name] && abs($x - $width / 2) > 16.0} {
        lappend misplaced "$name at x = $x, away from the middle"
    }
    if {[[$box getTechLayer] getName] ne "M5"} { lappend misplaced "$name on [[$box getTechLayer] getName]" }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins off their edge, first [lindex $misplaced 0]"
} else {
    pass "pipe pins north, spine pins south on M5, consume pins at the middle"
}

# routing layers: no supply wire above M6
set order {M1 M2 M3 M4 M5 M6}
set band_top [expr {round($height / 3 * $dbu)}]
set high {}
set routed {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] ni $order && [$layer getType] eq "ROUTING"} { lappend high "[$net getName] on [$layer getName]" }
        }
    }
    if {[$net getWire] ne "NULL"} { lappend routed [$net getName] }
}
# The database offers no walk over a routed net's shapes here, so routed wires are held to
# the layers and the band by scripts/routed_layers.py on the DEF.
if {[llength $routed]} { fail "[llength $routed] nets are routed; check their wires with scripts/routed_layers.py" }
if {[llength $high]} { fail "wires above M6: [lindex $high 0]" } else { pass "no wire above M6" }

set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
    lappend covered [list [$box yMin] [$box yMax]]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} { lappend covered [list [$box yMin] [$box yMax]] }
        }
    }
}
# A gap under 0.15 um between a strap and the blockage holds no M6 wire, which needs 0.032 um
# and 0.072 um from the wide metal on either side.
set narrow [expr {round(0.15 * $dbu)}]
set reach [$die yMin]
foreach span [lsort -integer -index 0 $covered] {
    if {[lindex $span 0] > $reach + $narrow} break
    set reach [expr {max($reach, [lindex $span 1])}]
}
if {$reach < $band_top - 2} {
    fail [format "the M6 band is closed only up to y = %.2f um, not over a third of the height" [expr {$reach / $dbu}]]
} else {
    pass [format "M6 band closed to engine signals from y = 0 to %.2f um" [expr {$reach / $dbu}]]
}
set settings [open flow/lookup_engine/floorplan.tcl]
set text [read $settings]
close $settings
if {![regexp {set_routing_layers -signal M2-M6} $text]} {
    fail "the floorplan stage does not hold signal routing to M2-M6"
} else {
    pass "the flow routes signals on M2 to M6"
}

# scan chains: four on clk and one on ring_clk, each from scan_in to scan_out
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
        }
        set net $next
    }
    return ""
}
# nets that a net reaches through the buffers and inverters that repair put in
proc through_buffers {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] && [llength $found] < 200} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && $next ni $found} {
                    lappend found $next
                    lappend queue $next
                }
            }
        }
    }
    return $found
}
proc scan_input {net} {
    foreach reached [through_buffers $net] {
        foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        }
    }
    return "NULL"
}
proc reaches_port {net name} {
    foreach reached [through_buffers $net] {
        if {$name in [lmap bterm [$reached getBTerms] {$bterm getName}]} { return 1 }
    }
    return 0
}
set flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops } }
set plain 0
foreach inst [$block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { incr plain } }
if {$plain} { fail "$plain flops without scan" }
set chained 0
foreach index {0 1 2 3 4} {
    set wanted [expr {$index < 4 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL"} {
        set next [scan_input $net]
        if {$next eq "NULL"} break
        set last [$next getInst]
        incr length
        dict set clocks [clock_of $last] 1
        set net [[$last findITerm QN] getNet]
        if {$length > $flops} break
    }
    set ends [reaches_port $net "scan_out\[$index\]"]
    if {!$length || !$ends} {
        fail "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    } elseif {[dict keys $clocks] ne [list $wanted]} {
        fail "chain $index mixes or misses its clock: [dict keys $clocks]"
    } elseif {[string match *meta* [$last getName]]} {
        fail "chain $index ends on a synchronizer's first stage, [$last getName]"
    } else {
        pass "chain $index: $length flops on $wanted"
    }
    incr chained $length
}
if {$chained != $flops} { fail "$chained of $flops scan flops are in chains" }

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failed"
    exit 1
}
puts "check_floorplan: all passed"
