source flow/machias/libraries.tcl
source flow/machias/eco_steps.tcl
set eco build/eco1
file mkdir $eco/reports

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set microns [$block getDbUnitsPerMicron]

# timing of the release
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read, so they are read again on
# each extraction.
read_spef $build/6_final.spef
read_sdc constraints/machias_func.sdc

proc mark_slack {} {
    set paths [find_timing_paths -path_delay max -corner slow \
        -from [get_cells u_consume_arbiter.mark_*] \
        -to [get_cells {u_consume_arbiter.mark_* u_consume_arbiter.grant*}]]
    return [get_property [lindex $paths 0] slack]
}
proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures $corner setup [worst_slack -max -corner $corner]
        dict set figures $corner hold [worst_slack -min -corner $corner]
    }
    dict set figures mark [mark_slack]
    return $figures
}
set before [timing_figures]
set release_masters {}
foreach inst [$block getInsts] {
    dict set release_masters [$inst getName] [[$inst getMaster] getName]
}

# synthesized netlist
read_netlist $eco/synth/machias.v

# roots of the change
# Registers that synthesis made anew are found by name. Of the registers that
# exist, only these take a new next state: the consume counts take the
# doubled grants, and the ring's answer takes the fourth error flag.
set changed_registers {u_regs.granted_sum* u_regs.refused_sum* u_ring_node.answer_data?3?*}
set changed_ports {pipe?_rsp_hit pipe?_rsp_id* pipe?_rsp_action*}
set new_registers {}
set root_registers {}
foreach cell [lsort [array names netlist_master]] {
    if {![string match DFF* $netlist_master($cell)]} continue
    if {[$block findInst [database_name $cell]] eq "NULL"} {
        lappend new_registers $cell
    } else {
        foreach pattern $changed_registers {
            if {[string match $pattern $cell]} { lappend root_registers $cell }
        }
    }
}
set root_ports {}
foreach port [lsort [array names netlist_port]] {
    if {$netlist_port($port) ne "output"} continue
    foreach pattern $changed_ports {
        if {[string match $pattern $port]} { lappend root_ports $port }
    }
}
puts "eco roots: [llength $new_registers] new registers, [llength $root_registers] changed registers, [llength $root_ports] ports"

# cone copy
# Each cone ends at a register, an engine pin or a port of the database.
# Every register output that the new logic reads feeds it through a buffer of
# its own, so the released paths from the consume arbiter's mark registers
# see one small pin and a short stub.
global_route -start_incremental

set added {}
set touched {}
set copied {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::touched $name 1
    return $net
}
proc clean_name {name} {
    return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}
proc mapped_net {net} {
    global block netlist_master netlist_driver netlist_port net_map copy_queue copied added buffer_master
    if {[info exists net_map($net)]} { return $net_map($net) }
    if {[info exists netlist_port($net)] && $netlist_port($net) eq "input"} {
        set port_net [[$block findBTerm $net] getNet]
        set loads [$port_net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        dict set ::touched [$port_net getName] 1
        set net_map($net) $port_net
    } elseif {![info exists netlist_driver($net)]} {
        error "$net has no driver in the synthesized netlist"
    } else {
        lassign $netlist_driver($net) cell pin
        set master $netlist_master($cell)
        set inst [$block findInst [database_name $cell]]
        if {[is_register $master] && $cell ni $::new_registers} {
            # released flops are scan flops with only QN, as synthesis has
            if {$pin ne "QN" || [$inst findITerm QN] eq "NULL"} {
                error "$cell/$pin has no twin of the same polarity in the database"
            }
            set register_net [[$inst findITerm QN] getNet]
            set tap [odb::dbInst_create $block $buffer_master eco1_tap_[clean_name $cell]]
            lappend added $tap
            [$tap findITerm A] connect $register_net
            dict set ::touched [$register_net getName] 1
            set net_map($net) [new_net eco1_tapped_[clean_name $cell]]
            [$tap findITerm Y] connect $net_map($net)
        } elseif {$master eq "lookup_engine"} {
            set engine_net [[$inst findITerm $pin] getNet]
            dict set ::touched [$engine_net getName] 1
            set net_map($net) $engine_net
        } else {
            set net_map($net) [new_net eco1_net_[clean_name $net]]
            if {![is_register $master] && ![dict exists $copied $cell]} {
                dict set copied $cell 1
                lappend copy_queue $cell
            }
        }
    }
    return $net_map($net)
}
proc connect_cell {inst cell {skip {}}} {
    global netlist_pins
    foreach {pin net} $netlist_pins($cell) {
        if {$pin in $skip} continue
        [$inst findITerm $pin] connect [mapped_net $net]
    }
}

set copy_queue {}
set new_flops {}
foreach cell $new_registers {
    set inst [odb::dbInst_create $block [$db findMaster $netlist_master($cell)] [database_name $cell]]
    lappend added $inst
    lappend new_flops $inst
    connect_cell $inst $cell CLK
}
foreach cell $root_registers {
    set data [[$block findInst [database_name $cell]] findITerm D]
    dict set touched [[$data getNet] getName] 1
    $data disconnect
    $data connect [mapped_net [dict get $netlist_pins($cell) D]]
}
foreach port $root_ports {
    set driver ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "$port is not driven by a buffer"
    }
    set input [$driver findITerm A]
    dict set touched [[$input getNet] getName] 1
    $input disconnect
    $input connect [mapped_net $port]
}
while {[llength $copy_queue] > 0} {
    set cell [lindex $copy_queue 0]
    set copy_queue [lrange $copy_queue 1 end]
    set inst [odb::dbInst_create $block [$db findMaster $netlist_master($cell)] eco1_[clean_name $cell]]
    lappend added $inst
    connect_cell $inst $cell
}
puts "eco cone copy: [llength $added] cells, [llength $new_flops] of them registers"

# sweep
# Gates and buffers left without loads go, and so do the gates that then
# have none.
set removed {}
proc has_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} { return 1 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 1 }
        }
    }
    return 0
}
set candidates [dict keys $touched]
while {[llength $candidates] > 0} {
    set next {}
    foreach name $candidates {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isOutputSignal] || [is_register $master] || [$inst isBlock] || [has_loads $inst]} continue
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
                    lappend next [[$pin getNet] getName]
                    dict set touched [[$pin getNet] getName] 1
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
    set candidates [lsort -unique $next]
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "eco sweep: [llength $removed] cells removed"

# placement
# Each register's buffer stays at its register. The withdraw registers go
# beside a clock leaf at the spine edge of their own engine, the compare
# logic into spine rows east of the consume arbiter, and every other new
# cell to the mean of the nets it joins, each net at the mean of its other
# pins, relaxed together a few times.
proc new_fanin {starts} {
    global is_new
    set cone {}
    set queue $starts
    while {[llength $queue] > 0} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [driver_inst [$iterm getNet]]
            if {$driver eq "" || ![dict exists $is_new [$driver getName]] || [dict exists $cone [$driver getName]]} continue
            if {[is_register [[$driver getMaster] getName]]} continue
            dict set cone [$driver getName] $driver
            lappend queue $driver
        }
    }
    return [dict values $cone]
}
set is_new {}
foreach inst $added { dict set is_new [$inst getName] 1 }
array set point {}
foreach inst $added {
    if {[string match eco1_tap_* [$inst getName]]} {
        set register [[[$inst findITerm A] getNet] getITerms]
        foreach iterm $register {
            if {[$iterm isOutputSignal]} { set point([$inst getName]) [pin_point $iterm] }
        }
    }
}

# clock leaves
# Only leaves of the main clock's tree that already clock registers count,
# never the port's net.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {[is_register [[[$iterm getInst] getMaster] getName]]} { set clocks_registers 1 }
    }
    if {$clocks_registers && [tree_root $net] eq "clk"} { lappend leaves $inst }
}

# withdraw registers
# The register of pipe p sits under or over engine p, at the spine edge that
# faces it and beside the leaf there nearest to the pipe's output buffers.
# Its output crosses the engine to the port strip in the last cycle, and its
# input comes from the compare logic with a whole cycle.
set withdraw_flops {}
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach engine [$block getInsts] {
    if {![$engine isBlock]} continue
    set box [$engine getBBox]
    if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
set leaf_reach [expr {10 * $microns}]
foreach flop $new_flops {
    if {![regexp {withdraw\\?\[(\d+)\\?\]} [$flop getName] -> pipe]} continue
    lappend withdraw_flops $flop
    set engine_box [[$block findInst u_engine$pipe] getBBox]
    set edge [expr {[$engine_box yMin] > $spine_low ? $spine_high : $spine_low}]
    set sum_x 0.0
    set outputs [lsearch -all -inline $root_ports pipe${pipe}_rsp_*]
    foreach port $outputs {
        set sum_x [expr {$sum_x + [[[$block findBTerm $port] getBBox] xCenter]}]
    }
    set target_x [expr {max([$engine_box xMin], min([$engine_box xMax], $sum_x / max(1, [llength $outputs])))}]
    set nearest ""
    foreach leaf $leaves {
        set box [$leaf getBBox]
        if {[$box xCenter] < [$engine_box xMin] || [$box xCenter] > [$engine_box xMax]} continue
        if {abs([$box yCenter] - $edge) > $leaf_reach} continue
        set distance [expr {abs([$box xCenter] - $target_x)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} { error "no clock leaf at the spine edge of u_engine$pipe" }
    set box [$nearest getBBox]
    set point([$flop getName]) [list [$box xCenter] [$box yCenter]]
    puts "withdraw register of pipe $pipe placed at [$nearest getName]"
}

proc relax {movable passes} {
    global is_new point
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $movable {
            set name [$inst getName]
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set net_x 0.0
                set net_y 0.0
                set pins 0
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {$other_name eq $name} continue
                    if {[dict exists $is_new $other_name]} {
                        if {![info exists point($other_name)]} continue
                        lassign $point($other_name) x y
                    } else {
                        lassign [pin_point $other] x y
                    }
                    set net_x [expr {$net_x + $x}]
                    set net_y [expr {$net_y + $y}]
                    incr pins
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set net_x [expr {$net_x + [$box xCenter]}]
                    set net_y [expr {$net_y + [$box yCenter]}]
                    incr pins
                }
                if {$pins == 0} continue
                set sum_x [expr {$sum_x + $net_x / $pins}]
                set sum_y [expr {$sum_y + $net_y / $pins}]
                incr count
            }
            if {$count > 0} { set point($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
    }
}
# register block
# The copies of the grants and withdraw bits stand beside the consume
# counters, so the long wires from the spine centre end at registers and the
# sums that follow stay short.
set counter_x 0.0
set counter_y 0.0
set counters 0
foreach inst [$block getInsts] {
    if {![regexp {^u_regs\.(granted|refused)_consumes} [$inst getName]]} continue
    set box [$inst getBBox]
    set counter_x [expr {$counter_x + [$box xCenter]}]
    set counter_y [expr {$counter_y + [$box yCenter]}]
    incr counters
}
if {$counters == 0} { error "no consume counter of the register block found" }
foreach flop $new_flops {
    if {![string match u_regs.* [$flop getName]]} continue
    set point([$flop getName]) [list [expr {$counter_x / $counters}] [expr {$counter_y / $counters}]]
}

set relaxed {}
foreach inst $added {
    if {![info exists point([$inst getName])]} { lappend relaxed $inst }
}
relax $relaxed 20

# compare logic
# The spine around the arbiter carries the buses of all eight engines, and
# the compare logic did not route when packed there. It goes into the spine
# rows east of the mark registers, where the release left most tracks free,
# spread over the box by the order of its relaxed places.
set compare {}
foreach inst [new_fanin $withdraw_flops] {
    if {![string match eco1_tap_* [$inst getName]]} { lappend compare $inst }
}
set mark_east 0
foreach inst [$block getInsts] {
    if {[string match u_consume_arbiter.mark_* [$inst getName]]} {
        set mark_east [expr {max($mark_east, [[$inst getBBox] xMax])}]
    }
}
set compare_margin [expr {2 * $microns}]
set compare_box [list [expr {$mark_east + 10 * $microns}] [expr {$spine_low + $compare_margin}] \
    [expr {$mark_east + 60 * $microns}] [expr {$spine_high - $compare_margin}]]
lassign $compare_box box_x_low box_y_low box_x_high box_y_high
set count [llength $compare]
foreach axis {0 1} low [list $box_x_low $box_y_low] high [list $box_x_high $box_y_high] {
    set order {}
    foreach inst $compare { lappend order [list [lindex $point([$inst getName]) $axis] $inst] }
    set rank 0
    foreach entry [lsort -real -index 0 $order] {
        set inst [lindex $entry 1]
        lset point([$inst getName]) $axis [expr {$low + ($rank + 0.5) * ($high - $low) / $count}]
        incr rank
    }
}
puts "compare logic: $count cells in x [expr {$box_x_low / $microns}]-[expr {$box_x_high / $microns}] um"
set others {}
foreach inst $relaxed {
    if {$inst ni $compare} { lappend others $inst }
}
relax $others 10

foreach inst $added {
    lassign $point([$inst getName]) x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
unset point

# The spine around the consume arbiter has few free tracks, and the new
# compare logic did not route when packed there. New cells take at most a
# quarter of the fill of each 10 um tile and half of each gap, so that their
# wires spread.
set tile_share 0.25
set gap_share 0.5
legalize $added

# clock
# A new register joins the nearest leaf found above that has taken fewer than
# four of them, so that no leaf's load and latency move much. The new
# registers are left out of the scan chains: they are cleared by functional
# traffic and the chains' lengths stay as the release stitched them.
set leaf_sinks {}
foreach flop $new_flops {
    set flop_box [$flop getBBox]
    set nearest ""
    foreach leaf $leaves {
        if {[dict exists $leaf_sinks [$leaf getName]] && [dict get $leaf_sinks [$leaf getName]] >= 4} continue
        set leaf_box [$leaf getBBox]
        set distance [expr {abs([$leaf_box xCenter] - [$flop_box xCenter]) + abs([$leaf_box yCenter] - [$flop_box yCenter])}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    dict incr leaf_sinks [$nearest getName]
    set leaf_net [[$nearest findITerm Y] getNet]
    [$flop findITerm CLK] connect $leaf_net
    dict set touched [$leaf_net getName] 1
    puts "clock: [$flop getName] on [$leaf_net getName], [expr {$best / $microns}] um from its buffer"
}
global_connect

write_db $eco/5_1_eco_placed.odb

# routing of touched nets
# The release's layers and adjustments hold, and long and late nets are kept
# to M6 and M7 where the router can, as in the release's global route.
set_wire_rc -clock -layer M6
if {[info exists ::env(LONG_NET_HOOK)]} {
    source $::env(LONG_NET_HOOK)
}

# nets under new cells
set under [nets_under $added]
puts "eco placement: [llength $under] nets under new cells"
route_touched [lsort -unique [concat [dict keys $touched] $under]] 5_2_eco_route

extract 5_2_eco_route
set inserted [timing_figures]

# repair rounds
# Only failing checks are repaired, so cells that meet them keep their size
# and place. The nets on the pins of each cell that a round adds, sizes or
# moves are routed again, and the next round times a new extraction.
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]

proc eco_round {round} {
    global setup_options
    set setup_failing [expr {[worst_slack -max] < 0}]
    set hold_failing [expr {[worst_slack -min] < 0}]
    set before [cell_snapshot]

    global_route -start_incremental
    # Slew and load are repaired with the test controls free, as sign-off
    # judges them; the margin covers the change of extraction. Once timing is
    # met, a later round only upsizes the drivers of the nets that still break
    # a limit, because a full repair there also buffered long nets over the
    # engines that met their limits, and cost a scan output 28 ps.
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {$round == 1 || $setup_failing || $hold_failing} {
        repair_design -slew_margin 10 -cap_margin 10
    } else {
        upsize_limit_drivers
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {$setup_failing} {
        repair_timing -setup -setup_margin 3 -skip_buffer_removal -skip_cell_moves -skip_placing_again {*}$setup_options
    }
    if {$hold_failing} {
        repair_timing -hold -hold_margin 2 -skip_cell_moves -skip_placing_again
    }

    settle_changes $before 5_3_eco_round$round
}
# The released cells keep their sizes and places, so repair only adds and
# sizes cells of its own.
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst isBlock] || [string match FILLER_* [$inst getName]]} continue
    $inst setDoNotTouch 1
}

set rounds 0
set worst [worst_short]
while {($worst < 0 || [limits_failing]) && $rounds < 8} {
    incr rounds
    eco_round $rounds
    set previous $worst
    set worst [worst_short]
    puts [format "eco round %d: worst slack %.2f ps, was %.2f ps" $rounds $worst $previous]
    if {$worst < 0 && $worst <= $previous} break
}

# fill
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog $eco/6_final.v
write_sdc $eco/6_final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_final.spef
read_spef $eco/6_final.spef
read_sdc constraints/machias_func.sdc
set after [timing_figures]

# summary
set cells_added 0
set cells_removed 0
set cells_resized 0
set final_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    dict set final_masters $name 1
    if {![dict exists $release_masters $name]} {
        incr cells_added
    } elseif {[dict get $release_masters $name] ne [[$inst getMaster] getName]} {
        incr cells_resized
    }
}
dict for {name master} $release_masters {
    if {![string match FILLER_* $name] && ![dict exists $final_masters $name]} { incr cells_removed }
}
puts "eco summary: $cells_added cells added, $cells_removed removed, $cells_resized resized, [dict size $rerouted] nets rerouted, [llength $under] of them under new cells, $rounds repair rounds"
set file [open $drc_report]
puts "eco routing: [regexp -all {violation type} [read $file]] violations left by the router"
close $file
puts [format "%-28s %10s %10s %10s" "worst slack (ps)" release inserted final]
foreach {label corner check} {"setup slow" slow setup "setup fast" fast setup "hold slow" slow hold "hold fast" fast hold} {
    puts [format "%-28s %10.2f %10.2f %10.2f" $label \
        [dict get $before $corner $check] [dict get $inserted $corner $check] [dict get $after $corner $check]]
}
puts [format "%-28s %10.2f %10.2f %10.2f" "setup slow, mark registers" \
    [dict get $before mark] [dict get $inserted mark] [dict get $after mark]]

report_checks -path_delay max -corner slow -through [get_pins eco1_*/*] -format end -group_path_count 10
report_checks -path_delay min -corner fast -through [get_pins eco1_*/*] -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
