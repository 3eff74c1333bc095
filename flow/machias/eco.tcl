source flow/machias/libraries.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# extracted wires of the route stage
# Extraction drops the router's patches from the database, so every
# database is written before its extraction.
read_spef $build/5_2_route.spef
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read, so they are read again on
# each extraction.
read_sdc constraints/machias_func.sdc

# Flat timing takes the pipe ports' reference register from every register
# of the chip, which at FF puts the engines' pipe input registers about 25 ps
# later than the top's own reference does. The pipe keys and tags, which
# reach the engines on nets of their own, are therefore repaired as if their
# data could change 35 ps before the clock. The valid bits are left alone,
# since a delay there would lengthen the engines' enable paths.
proc aim_pipe_hold {} {
    set_input_delay {*}[at_mean_arrival clk] -min -35 [get_ports {pipe*_req_key[*] pipe*_req_tag[*]}]
}
aim_pipe_hold

set block [ord::get_db_block]
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    return $nets
}

# hold buffers on setup paths
# The clock tree and global route stages repair hold on estimated wires, and some of the
# buffers that they put in front of a register are not needed once the top is routed and
# extracted: in release 2.0, five of them (98 ps at SS) sat on a failing offer path into the
# arbiter's mark_leaf[50], whose hold had 109 ps in hand at FF. Each hold buffer on a path that
# misses the setup target goes, the worst path first, if every path through it keeps 25 ps of
# hold (more than a BUFx2's 10 to 15 ps at FF) and its removal gains setup; hold repair
# afterwards mends what the estimate missed, on the short paths alone.
proc hold_buffers_on_setup_paths {} {
    set names {}
    foreach path [find_timing_paths -path_delay max -slack_max [expr {$::setup_target * 1e12}] -group_path_count 5000 \
            -endpoint_path_count 1 -sort_by_slack] {
        foreach point [get_property $path points] {
            if {[catch {get_property $point pin} pin] || $pin eq ""} continue
            set inst [get_property $pin instance]
            if {$inst eq ""} continue
            set name [get_full_name $inst]
            if {[string match hold* $name] && [string match BUF* [get_property $inst ref_name]] && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}
proc recover_hold_buffers {} {
    set removed 0
    foreach name [hold_buffers_on_setup_paths] {
        set inst [get_cells -quiet $name]
        if {$inst eq ""} continue
        set output [get_pins $name/Y]
        set hold [get_property $output slack_min]
        set setup [get_property $output slack_max]
        # pin slacks read in the constraints' unit, ps
        if {$hold eq "" || $hold eq "INF" || $hold < 25 || $setup >= $::setup_target * 1e12} continue
        remove_buffers [list $name]
        incr removed
    }
    puts [format "hold buffers removed from setup paths: %d, setup %.2f ps, hold %.2f ps" $removed \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# last violations
# Only the checks that fail are repaired, so the routed database stays as
# it is elsewhere. The nets on the pins of every
# cell that a round adds, sizes or moves lose their wires and are routed
# again, and the next round times the new extraction.
proc eco_round {round} {
    global build platform
    set block [ord::get_db_block]
    set setup_failing [expr {[sta::worst_slack_cmd max] < $::setup_target}]
    set hold_failing [expr {[sta::worst_slack_cmd min] < 0}]
    set before [cell_state]
    set nets_before {}
    dict for {name state} $before {
        dict set nets_before $name [signal_nets [$block findInst $name]]
    }

    global_route -start_incremental
    # Slew and load are repaired with the test controls free of their case
    # analysis, as the sign-off judges them, because a constant net gets no
    # slew in the timer and the scan enable's tree then went unrepaired. The
    # 10% margin covers the difference between the two extractions.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {$setup_failing} {
        recover_hold_buffers
        repair_timing -setup -setup_margin [expr {$::setup_target * 1e12}] -skip_buffer_removal {*}$::setup_options
    }
    # Hold repair may size cells on paths that also bind setup: release 2.0's first routed top
    # lost 54 ps on the arbiter when hold buffers on the pipe keys resized buffers of its long
    # wires. Nothing is sized down for hold, and setup is repaired again once hold is met.
    if {$hold_failing} {
        repair_timing -hold -hold_margin 2 -skip_size_down
        if {[sta::worst_slack_cmd max] < $::setup_target} {
            repair_timing -setup -setup_margin [expr {$::setup_target * 1e12}] -skip_buffer_removal {*}$::setup_options
        }
    }
    detailed_placement

    set touched {}
    set after [cell_state]
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            foreach net [signal_nets [$block findInst $name]] { dict set touched $net 1 }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [dict get $nets_before $name] { dict set touched $net 1 }
        }
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco round $round: [dict size $touched] nets touched, $rerouted rerouted"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
    write_db $build/5_3_eco.odb
    write_def $build/5_3_eco.def

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_3_eco.spef
    read_spef $build/5_3_eco.spef
    read_sdc constraints/machias_func.sdc
    aim_pipe_hold
}

# A router's own options that keep its setup repair to a few cells come
# from the make include.
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]

proc limits_failing {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}
# The final stage's fill and extraction moved setup by about 1 ps, so setup is
# repaired to a margin of 5 ps.
set setup_target 5e-12
proc worst_short {} {
    return [expr {min([sta::worst_slack_cmd max] - $::setup_target, [sta::worst_slack_cmd min])}]
}
proc output_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc set_flavour {inst flavour} {
    set name [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour"]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { return 0 }
    $inst swapMaster $master
    return 1
}
# SLVT on the failing cones
# Repair sizes and buffers, and leaves LVT cells that the earlier stages placed on paths that
# miss: in run 1 at 888 ps an arbiter path into early held five of them, about 70 ps at SS. Each
# LVT cell outside the clock tree on a path that misses the setup target, and the path's capture
# register, takes its SLVT twin, which has the same footprint and pins, so no wire changes; the
# rounds stop when a round swaps nothing or setup is met. Hold repair in the rounds below mends
# what a faster register takes from the short paths that it launches.
proc slvt_on_failing_paths {} {
    for {set round 1} {$round <= 6 && [sta::worst_slack_cmd max] < $::setup_target} {incr round} {
        set swapped 0
        foreach path [find_timing_paths -path_delay max -slack_max [expr {$::setup_target * 1e12}] \
                -group_path_count 5000 -endpoint_path_count 3 -sort_by_slack] {
            foreach point [get_property $path points] {
                if {[catch {get_property $point pin} pin] || $pin eq ""} continue
                set inst [get_property $pin instance]
                if {$inst eq "" || ![string match *_ASAP7_75t_L [get_property $inst ref_name]]} continue
                set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
                if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
                set clock 0
                foreach iterm [$db_inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
                }
                if {!$clock && [set_flavour $db_inst SL]} { incr swapped }
            }
            # The capture register itself was left out with the clock tree, but at 888 ps after
            # release 2.3's layout the two endpoints that missed were LVT scan flops, whose setup
            # time is about 5 ps longer than their SLVT twins'.
            set capture [get_property [get_property $path endpoint] instance]
            if {$capture ne "" && [string match SDF*_ASAP7_75t_L [get_property $capture ref_name]]} {
                set db_inst [[ord::get_db_block] findInst [get_full_name $capture]]
                if {$db_inst ne "NULL" && [set_flavour $db_inst SL]} { incr swapped }
            }
        }
        puts [format "slvt round %d: %d cells to SLVT, setup %.2f ps" $round $swapped [expr {[sta::worst_slack_cmd max] * 1e12}]]
        if {$swapped == 0} break
    }
}
slvt_on_failing_paths

set rounds 0
set worst [worst_short]
while {($worst < 0 || [limits_failing]) && $rounds < 5} {
    incr rounds
    eco_round $rounds
    set previous $worst
    set worst [worst_short]
    puts [format "eco round %d: worst shortfall %.2f ps, was %.2f ps" $rounds [expr {$worst * 1e12}] [expr {$previous * 1e12}]]
    if {$worst <= $previous && ($worst < 0 || [limits_failing])} break
}
if {$rounds == 0} {
    puts "eco: setup and hold met, nothing to repair"
    write_db $build/5_3_eco.odb
    write_def $build/5_3_eco.def
}

# leakage
# Repair picks SLVT wherever it gains, which took the top's own share past the
# specification's 32%. An SLVT cell outside the clock tree whose outputs have
# 60 ps in hand goes back to LVT: at 888 ps, 100 ps left the top's own share at
# 32.1% after the high-effort synthesis. That footprint has the same pins, so no
# wire changes. A swapped cell whose output then has less than 5 ps in hand
# goes back to SLVT, round by round, until setup is as good as before.
set setup_before [sta::worst_slack_cmd max]
set swapped {}
foreach inst [$block getInsts] {
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {!$clock && [output_slack $inst] >= 60 && [set_flavour $inst L]} { lappend swapped $inst }
}
puts "vt: [llength $swapped] cells to LVT"
for {set round 1} {$round <= 6 && [sta::worst_slack_cmd max] < min($setup_before, $setup_target)} {incr round} {
    set kept {}
    foreach inst $swapped {
        if {[output_slack $inst] < 5} { set_flavour $inst SL } else { lappend kept $inst }
    }
    puts "vt round $round: [expr {[llength $swapped] - [llength $kept]}] cells back to SLVT"
    set swapped $kept
}
puts [format "vt: %d cells stay LVT, setup %.2f ps, was %.2f ps" [llength $swapped] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {$setup_before * 1e12}]]
write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def

# reports
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -sort_by_slack
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -sort_by_slack
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
