source flow/machias/libraries.tcl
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
# The netlist is flat, one pin a line, and only macro pins take buses.
proc read_netlist {path} {
    global netlist_master netlist_pins netlist_driver netlist_port
    set file [open $path]
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);$} $line -> direction high low name]} {
            if {$high eq ""} {
                set netlist_port($name) $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} { set netlist_port($name\[$bit\]) $direction }
            }
        } elseif {[regexp {^  (\S+) \\?(\S+) +\($} $line -> master cell]} {
            set netlist_master($cell) $master
            set netlist_pins($cell) {}
        } elseif {$cell ne "" && [regexp {^    \.(\w+)\((.*?)\),?$} $line -> pin value]} {
            if {[string index $value 0] eq "\{"} {
                set bits [lreverse [split [string map {" " ""} [string trim $value "{} "]] ,]]
                for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                    lappend netlist_pins($cell) "$pin\[$bit\]" [lindex $bits $bit]
                }
            } else {
                lappend netlist_pins($cell) $pin $value
            }
        } elseif {$line eq "  );"} {
            set cell ""
        }
    }
    close $file
    foreach cell [array names netlist_master] {
        foreach {pin net} $netlist_pins($cell) {
            if {[pin_direction $netlist_master($cell) $pin] eq "OUTPUT"} { set netlist_driver($net) [list $cell $pin] }
        }
    }
}
proc pin_direction {master_name pin} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "library has no $master_name" }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "$master_name has no pin $pin" }
    return [$mterm getIoType]
}
proc is_register {master_name} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]
}
proc database_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}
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
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { return [list $x $y] }
    }
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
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
proc tree_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_inst $net]
        if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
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

# room for new and changed cells
# Runs of adjacent fill cells form gaps. Each cell takes the nearest gap with
# room left and goes to its free end, and the fill of a taken gap goes, so a
# cluster of new cells spreads over the gaps around it. Every other cell is
# locked while the legalizer runs, so only the new and changed cells move.
proc fill_gaps {} {
    global block gap_bucket gap_fill gap_free gap_next gap_start gap_row row_height
    array unset gap_bucket
    array unset gap_start
    array unset gap_fill
    array unset gap_free
    array unset gap_next
    array unset gap_row
    array set row_fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        lappend row_fill([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    }
    global tile_free tile_share
    array unset tile_free
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} continue
        set box [$inst getBBox]
        set tile [expr {[$box xMin] / 10000}],[expr {[$box yMin] / 10000}]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            set tile_free($tile) [expr {[info exists tile_free($tile)] ? $tile_free($tile) + [$box getDX] : [$box getDX]}]
        }
    }
    foreach tile [array names tile_free] {
        set tile_free($tile) [expr {$tile_share * $tile_free($tile)}]
    }
    set gap 0
    foreach y [array names row_fill] {
        set end -1
        foreach fill [lsort -integer -index 0 $row_fill($y)] {
            lassign $fill x_low x_high inst
            if {$x_low != $end} {
                incr gap
                set gap_next($gap) $x_low
                set gap_start($gap) $x_low
                set gap_row($gap) [list $y [$inst getOrient]]
                set gap_free($gap) 0
                lappend gap_bucket([expr {$x_low / 2000}],[expr {$y / $row_height}]) $gap
            }
            lappend gap_fill($gap) $inst
            incr gap_free($gap) [expr {$x_high - $x_low}]
            set end $x_high
        }
    }
}
proc take_gaps {instances} {
    global gap_bucket gap_fill gap_free gap_next gap_start gap_row row_height gap_share tile_free
    fill_gaps
    set taken {}
    foreach inst $instances {
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set width [[$inst getMaster] getWidth]
        set best ""
        for {set reach 2} {$reach <= 256 && $best eq ""} {set reach [expr {$reach * 2}]} {
            for {set column [expr {$x / 2000 - $reach}]} {$column <= $x / 2000 + $reach} {incr column} {
                for {set row [expr {$y / $row_height - $reach}]} {$row <= $y / $row_height + $reach} {incr row} {
                    if {![info exists gap_bucket($column,$row)]} continue
                    foreach gap $gap_bucket($column,$row) {
                        if {$tile_free([expr {$gap_next($gap) / 10000}],[expr {[lindex $gap_row($gap) 0] / 10000}]) < $width} continue
                        if {$gap_free($gap) - $width < $gap_share * ($gap_free($gap) + $gap_next($gap) - $gap_start($gap))} continue
                        set cost [expr {abs($gap_next($gap) + $width / 2 - $x) + abs([lindex $gap_row($gap) 0] - $y)}]
                        if {$best eq "" || $cost < $best_cost} {
                            set best $gap
                            set best_cost $cost
                        }
                    }
                }
            }
        }
        if {$best eq ""} { error "no gap for [$inst getName]" }
        lassign $gap_row($best) gap_y orient
        $inst setOrient $orient
        $inst setLocation $gap_next($best) $gap_y
        set tile [expr {$gap_next($best) / 10000}],[expr {$gap_y / 10000}]
        set tile_free($tile) [expr {$tile_free($tile) - $width}]
        incr gap_next($best) $width
        incr gap_free($best) [expr {-$width}]
        dict set taken $best 1
    }
    set removed 0
    foreach gap [dict keys $taken] {
        foreach fill $gap_fill($gap) {
            odb::dbInst_destroy $fill
            incr removed
        }
    }
    return $removed
}
proc legalize {movable} {
    global block
    set moving {}
    foreach inst $movable { dict set moving [$inst getName] 1 }
    set fill_removed [take_gaps $movable]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "legalized [llength $movable] cells, $fill_removed fill cells removed"
}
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
# Old wires on M1 and M2 over a gap that a new or moved cell took would block
# its pins, so every signal net with such a shape over the cell, widened by a
# track, is routed again. Clock nets keep their wires, so that the tree's
# latencies stay as released.
proc nets_under {insts} {
    global block microns
    set bucket_size [expr {5 * $microns}]
    set margin 0
    foreach layer [[$block getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
            set margin [expr {max($margin, [$layer getPitch])}]
        }
    }
    array set footprints {}
    foreach inst $insts {
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lassign $area x_low y_low x_high y_high
        for {set column [expr {$x_low / $bucket_size}]} {$column <= $x_high / $bucket_size} {incr column} {
            for {set row [expr {$y_low / $bucket_size}]} {$row <= $y_high / $bucket_size} {incr row} {
                lappend footprints($column,$row) $area
            }
        }
    }
    set found {}
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        set near 0
        for {set column [expr {[$box xMin] / $bucket_size}]} {!$near && $column <= [$box xMax] / $bucket_size} {incr column} {
            for {set row [expr {[$box yMin] / $bucket_size}]} {!$near && $row <= [$box yMax] / $bucket_size} {incr row} {
                if {[info exists footprints($column,$row)]} { set near 1 }
            }
        }
        if {!$near} continue
        $walker begin $wire
        set hit 0
        while {!$hit && [$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level > 2} continue
            set x_low [$shape xMin]
            set y_low [$shape yMin]
            set x_high [$shape xMax]
            set y_high [$shape yMax]
            for {set column [expr {$x_low / $bucket_size}]} {!$hit && $column <= $x_high / $bucket_size} {incr column} {
                for {set row [expr {$y_low / $bucket_size}]} {!$hit && $row <= $y_high / $bucket_size} {incr row} {
                    if {![info exists footprints($column,$row)]} continue
                    foreach area $footprints($column,$row) {
                        lassign $area area_x_low area_y_low area_x_high area_y_high
                        if {$x_low < $area_x_high && $x_high > $area_x_low && $y_low < $area_y_high && $y_high > $area_y_low} {
                            set hit 1
                            break
                        }
                    }
                }
            }
        }
        if {$hit} { lappend found [$net getName] }
    }
    return $found
}

# A net that lost or gained a pin loses its wires and is routed again. The
# router may stop on a pin without access (DRT-1231) on nets that were not
# touched; their wires go too and the route is run again.
set rerouted {}
proc destroy_wires {names} {
    global block rerouted
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
proc route_touched {names stage} {
    global eco
    set ::drc_report $eco/reports/${stage}_drc.rpt
    puts "$stage: wires of [destroy_wires $names] nets destroyed, [llength $names] nets touched"
    global_route -end_incremental -congestion_report_file $eco/reports/${stage}_congestion.rpt
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
                -output_drc $eco/reports/${stage}_drc.rpt -verbose 1} message]} break
        if {![string match *DRT-1231* $message] || $attempt == 3} { error $message }
        set stuck {}
        foreach word [regexp -all -inline {\S+} $message] {
            set inst [[ord::get_db_block] findInst [string trim $word ".,;:'\""]]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend stuck [[$iterm getNet] getName] }
            }
        }
        puts "$stage: DRT-1231, wires of [destroy_wires $stuck] more nets destroyed"
        global_route -start_incremental
        global_route -end_incremental
    }
}
set under [nets_under $added]
puts "eco placement: [llength $under] nets under new cells"
route_touched [lsort -unique [concat [dict keys $touched] $under]] 5_2_eco_route

# Extraction drops the router's patches from the database, so every
# database is written before its extraction.
proc extract {stage} {
    global eco platform
    write_db $eco/$stage.odb
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco/$stage.spef
    read_spef $eco/$stage.spef
    read_sdc constraints/machias_func.sdc
}
extract 5_2_eco_route
set inserted [timing_figures]

# repair rounds
# Only failing checks are repaired, so cells that meet them keep their size
# and place. The nets on the pins of each cell that a round adds, sizes or
# moves are routed again, and the next round times a new extraction.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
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
proc limits_failing {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}
proc worst_short {} {
    return [expr {min([worst_slack -max], [worst_slack -min])}]
}
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
# drivers of the nets that break a slew or load limit, one size up
set drive_ladders {
    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc upsize_limit_drivers {} {
    global drive_ladders
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        foreach driver $pin { dict set drivers [get_property [get_property $driver instance] full_name] 1 }
    }
    foreach name [dict keys $drivers] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\S+)$} $master -> size flavour]} continue
        foreach ladder $drive_ladders {
            set step [lsearch $ladder $size]
            if {$step < 0 || $step == [llength $ladder] - 1} continue
            set bigger [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]$flavour]
            if {$bigger ne "NULL"} {
                $inst swapMaster $bigger
                puts "limits: $name from $master to [$bigger getName]"
            }
        }
    }
}

proc eco_round {round} {
    global block setup_options
    set setup_failing [expr {[worst_slack -max] < 0}]
    set hold_failing [expr {[worst_slack -min] < 0}]
    set before [cell_state]
    set nets_before {}
    dict for {name state} $before {
        dict set nets_before $name [signal_nets [$block findInst $name]]
    }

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

    set changed {}
    set touched {}
    set after [cell_state]
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            set inst [$block findInst $name]
            lappend changed $inst
            foreach net [signal_nets $inst] { dict set touched $net 1 }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [dict get $nets_before $name] { dict set touched $net 1 }
        }
    }
    if {[llength $changed] > 0} { legalize $changed }
    foreach inst $changed {
        foreach net [signal_nets $inst] { dict set touched $net 1 }
    }
    route_touched [lsort -unique [concat [dict keys $touched] [nets_under $changed]]] 5_3_eco_round$round
    extract 5_3_eco_round$round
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
