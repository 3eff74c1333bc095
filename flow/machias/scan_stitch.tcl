source flow/machias/libraries.tcl
read_db $build/3_1_global.odb

set block [ord::get_db_block]

# clock of a register, traced back through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { error "[$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "[$inst getName] ($master) stands in the clock of [[$iterm getInst] getName]"
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc location {inst} {
    return [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
}

# A chain runs east along its upper band and back west along the lower
# one, so both ends lie at the west edge beside the scan ports.
proc serpentine {flops} {
    set by_height [lsort -real -index 2 [lmap flop $flops { list $flop {*}[location $flop] }]]
    set half [expr {[llength $by_height] / 2}]
    set out [lsort -real -index 1 [lrange $by_height $half end]]
    set back [lsort -real -decreasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
    return [lmap entry [concat $out $back] { lindex $entry 0 }]
}

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

# A chain must not end on the first stage of a synchronizer, whose D comes
# from another clock or straight from a port.
proc first_stage {flop clock} {
    set net [[$flop findITerm D] getNet]
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match SDF* [[$driver getMaster] getName]] && [clock_port [$driver findITerm CLK]] ne $clock} {
            return 1
        }
    }
    return 0
}

proc stitch {chain flops clock} {
    set block [ord::get_db_block]
    if {[llength $flops] < 2} {
        error "chain $chain on $clock has [llength $flops] flops"
    }
    # the last flop that is no first stage moves to the end, so that first stages side by side
    # at the end of a chain cannot leave one of them there
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        if {![first_stage [lindex $flops $last] $clock]} break
    }
    if {$last < 0} { error "chain $chain on $clock holds only first stages of synchronizers" }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
            $output connect $net
        }
        set previous [$output getNet]
    }

    # the scan output, tied low in the netlist, takes the last flop
    # The port keeps the buffer that synthesis gave it, and only the tie
    # cell in front of it goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set sink "NULL"
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set sink [[$iterm getInst] findITerm A]
            set tied [$sink getNet]
        }
    }
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
        }
    }
    if {$sink eq "NULL"} {
        $port disconnect
        $port connect $previous
    } else {
        $sink disconnect
        $sink connect $previous
    }
    foreach iterm [$tied getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
    puts "chain $chain ($clock): [llength $flops] flops"
}

# chains
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
if {[dict size $domains] != 2} {
    error "registers on clocks other than clk and ring_clk: [dict keys $domains]"
}
set clk_flops [lsort -real -decreasing -index 2 [lmap flop [dict get $domains clk] { list $flop {*}[location $flop] }]]
set half [expr {[llength $clk_flops] / 2}]
stitch 0 [serpentine [lmap entry [lrange $clk_flops 0 [expr {$half - 1}]] { lindex $entry 0 }]] clk
stitch 1 [serpentine [lmap entry [lrange $clk_flops $half end] { lindex $entry 0 }]] clk
stitch 2 [serpentine [dict get $domains ring_clk]] ring_clk

write_db $build/3_2_stitch.odb
write_def $build/3_2_stitch.def
