source flow/machias/libraries.tcl
source flow/machias/eco_steps.tcl
set start build/eco1
set eco build/eco2
set func_sdc constraints/machias_func.sdc
set shift_sdc constraints/machias_shift.sdc
file mkdir $eco/reports

read_db $start/6_final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db [ord::get_db]

# ECO 1's database keeps its cells held against repair. They are released
# for the stitching and held again before this ECO's repair.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set microns [$block getDbUnitsPerMicron]

# timing of ECO 1
# Both modes are timed in one session by reading each mode's constraints in
# turn. The port budgets count from the register nearest the mean clock
# arrival, which is chosen when the constraints are read.
read_spef $start/6_final.spef
proc timing_figures {} {
    global func_sdc shift_sdc
    set figures {}
    read_sdc $shift_sdc
    dict set figures shift setup [worst_slack -max -corner slow]
    dict set figures shift hold [worst_slack -min -corner fast]
    read_sdc $func_sdc
    dict set figures func setup [worst_slack -max -corner slow]
    dict set figures func hold [worst_slack -min -corner fast]
    return $figures
}
set before [timing_figures]
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# registers off the chains
# Every register that has no scan input is one that ECO 1 added.
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend plain $inst }
}
if {[llength $plain] == 0} { error "every register already has a scan input" }
puts "eco registers off the chains: [llength $plain]"

# chains as stitched
# Each chain is followed from its scan input through buffers to the scan
# input pin of the next flop. For every flop the net on its SI pin is kept,
# since a new flop takes that net over when it goes in front of it.
proc next_flop {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] > 1} { error "[$net getName] leads to [llength $found] scan inputs" }
    return [lindex $found 0]
}
proc trace_chain {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set flop [next_flop $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}
set chain_flops {}
foreach chain {0 1 2} {
    dict set chain_flops $chain [trace_chain $chain]
    set clock ""
    foreach flop [dict get $chain_flops $chain] {
        set clock [tree_root [[$flop findITerm CLK] getNet]]
        if {$clock ne ""} break
    }
    dict set chain_clock $chain $clock
    puts "chain $chain ($clock): [llength [dict get $chain_flops $chain]] flops before the change"
}

# scan flops
# Each register becomes the scan flop of its drive and flavour, as the
# released flops did, in the same place. The scan enable comes from the net
# of the nearest released flop whose net has taken fewer than four new
# loads, so no branch of the enable's tree gains much.
proc center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set released_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend released_flops $inst }
}
set added {}
set touched {}
set enable_loads {}
foreach inst $plain {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(S?L|R)$} $master -> drive flavour]} {
        error "$name ($master) has no scan twin"
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    set point [center $inst]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }

    set nearest ""
    foreach other $released_flops {
        set enable [[$other findITerm SE] getNet]
        if {[dict exists $enable_loads [$enable getName]] && [dict get $enable_loads [$enable getName]] >= 4} continue
        set reach [distance $point [center $other]]
        if {$nearest eq "" || $reach < $best} {
            set nearest $enable
            set best $reach
        }
    }
    dict incr enable_loads [$nearest getName]
    [$flop findITerm SE] connect $nearest
    dict set touched [$nearest getName] 1
    lappend added $flop
}
puts "eco scan flops: [llength $added], enables on [dict size $enable_loads] nets"

# stitching
# Each chain of the main clock gets half of the new flops, so the two keep
# the lengths within one flop of each other as released. A flop goes
# between the two neighbours in its chain that add the least wire, and it
# takes over the net that fed the second one's scan input. The chains' ends
# stay where they are.
set main_chains {}
dict for {chain clock} $chain_clock {
    if {$clock eq "clk"} { lappend main_chains $chain }
}
if {[llength $main_chains] != 2} { error "expected two chains on clk, found $main_chains" }
foreach flop $added {
    if {[tree_root [[$flop findITerm CLK] getNet]] ne "clk"} { error "[$flop getName] is not on clk" }
}
proc best_link {flop flops} {
    set point [center $flop]
    set best ""
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set first [center [lindex $flops [expr {$index - 1}]]]
        set second [center [lindex $flops $index]]
        set cost [expr {[distance $first $point] + [distance $point $second] - [distance $first $second]}]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $index $cost] }
    }
    return $best
}
set total 0
foreach chain $main_chains {
    incr total [llength [dict get $chain_flops $chain]]
}
set total [expr {$total + [llength $added]}]
lassign $main_chains first_chain second_chain
set first_share [expr {($total + 1) / 2 - [llength [dict get $chain_flops $first_chain]]}]
set preference {}
foreach flop $added {
    set first_cost [lindex [best_link $flop [dict get $chain_flops $first_chain]] 1]
    set second_cost [lindex [best_link $flop [dict get $chain_flops $second_chain]] 1]
    lappend preference [list [expr {$first_cost - $second_cost}] $flop]
}
set rank 0
set added_wire 0
foreach entry [lsort -real -index 0 $preference] {
    set flop [lindex $entry 1]
    set chain [expr {$rank < $first_share ? $first_chain : $second_chain}]
    incr rank
    set flops [dict get $chain_flops $chain]
    lassign [best_link $flop $flops] index cost
    set added_wire [expr {$added_wire + $cost}]
    set following [lindex $flops $index]
    set link [[$following findITerm SI] getNet]
    [$flop findITerm SI] connect $link
    set output [[$flop findITerm QN] getNet]
    [$following findITerm SI] disconnect
    [$following findITerm SI] connect $output
    dict set touched [$link getName] 1
    dict set touched [$output getName] 1
    dict set chain_flops $chain [linsert $flops $index $flop]
    puts "stitch: [$flop getName] into chain $chain before [$following getName], [format %.1f [expr {double($cost) / $microns}]] um more wire"
}
foreach chain {0 1 2} {
    puts "chain $chain: [llength [dict get $chain_flops $chain]] flops after the change"
}
puts "eco stitching: [format %.1f [expr {double($added_wire) / $microns}]] um of chain wire added"

# placement
# A scan flop is five sites wider than the register it replaces, so it
# takes the nearest gap in the fill, as ECO 1's cells did.
global_route -start_incremental
set tile_share 0.25
set gap_share 0.5
legalize $added
global_connect
write_db $eco/5_1_eco_placed.odb

# routing of touched nets
set_wire_rc -clock -layer M6
if {[info exists ::env(LONG_NET_HOOK)]} {
    source $::env(LONG_NET_HOOK)
}
set under [nets_under $added]
puts "eco placement: [llength $under] nets under moved cells"
route_touched [lsort -unique [concat [dict keys $touched] $under]] 5_2_eco_route
extract 5_2_eco_route
set stitched [timing_figures]

# setup of the converted registers
# The scan flop's data input needs about 12 ps more setup than the plain
# flop's at SS. Where a converted register then misses setup, the gate that
# drives its data input, and then the register itself, takes its SLVT twin,
# which has the same footprint and pins, so no wire changes.
# ECO 1's registers were created with escaped brackets in their names, the
# released ones without, so only bare brackets are escaped for a search.
proc sta_pattern {name} {
    return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name]
}
proc d_slack {flop} {
    set paths [find_timing_paths -path_delay max -corner slow -to [get_pins [sta_pattern [$flop getName]]/D]]
    # pipe 0 never yields, so its withdraw register's data input is tied
    if {[llength $paths] == 0} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}
proc to_slvt {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL twin]} { return 0 }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "setup: [$inst getName] from $master to $twin"
    return 1
}
set swapped {}
foreach flop $added {
    if {[d_slack $flop] >= 0} continue
    set driver [driver_inst [[$flop findITerm D] getNet]]
    if {$driver ne "" && ![$driver isBlock] && [to_slvt $driver]} { lappend swapped $driver }
    if {[d_slack $flop] < 0 && [to_slvt $flop]} { lappend swapped $flop }
}
puts "eco setup: [llength $swapped] cells swapped to SLVT"

# repair rounds
# Hold is repaired in shift mode, where the new chain links are timed, and
# then setup, hold, slew and load in the functional mode, on failing checks
# alone. The cells of ECO 1 keep their sizes and places.
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst isBlock] || [string match FILLER_* [$inst getName]]} continue
    $inst setDoNotTouch 1
}
proc failing {} {
    global func_sdc shift_sdc
    read_sdc $shift_sdc
    set shift_hold [expr {[worst_slack -min] < 0}]
    read_sdc $func_sdc
    return [expr {$shift_hold || [worst_slack -max] < 0 || [worst_slack -min] < 0 || [limits_failing]}]
}
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
proc scan_round {round} {
    global func_sdc shift_sdc setup_options
    set snapshot [cell_snapshot]
    global_route -start_incremental

    read_sdc $shift_sdc
    if {[worst_slack -min] < 0} {
        repair_timing -hold -hold_margin 2 -skip_cell_moves -skip_placing_again
    }
    read_sdc $func_sdc
    if {[worst_slack -max] < 0} {
        repair_timing -setup -setup_margin 3 -skip_buffer_removal -skip_cell_moves -skip_placing_again {*}$setup_options
    }
    if {[worst_slack -min] < 0} {
        repair_timing -hold -hold_margin 2 -skip_cell_moves -skip_placing_again
    }
    if {[limits_failing]} {
        upsize_limit_drivers
    }
    settle_changes $snapshot 5_3_eco_round$round
}
set rounds 0
while {[failing] && $rounds < 4} {
    incr rounds
    scan_round $rounds
    puts [format "eco round %d: shift hold %.2f ps" $rounds [dict get [timing_figures] shift hold]]
}

# the held cells are released again in the written database
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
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
read_sdc $func_sdc
set after [timing_figures]

# summary
set cells_added 0
set cells_removed 0
set cells_changed 0
set final_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    dict set final_names $name 1
    if {![dict exists $start_masters $name]} {
        incr cells_added
    } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        incr cells_changed
    }
}
dict for {name master} $start_masters {
    if {![string match FILLER_* $name] && ![dict exists $final_names $name]} { incr cells_removed }
}
puts "eco summary: $cells_added cells added, $cells_removed removed, $cells_changed changed master, [dict size $rerouted] nets rerouted, [llength $under] of them under moved cells, $rounds repair rounds"
set file [open $drc_report]
puts "eco routing: [regexp -all {violation type} [read $file]] violations left by the router"
close $file
puts [format "%-28s %10s %10s %10s" "worst slack (ps)" "ECO 1" stitched final]
foreach {label mode check} {"func setup slow" func setup "func hold fast" func hold "shift setup slow" shift setup "shift hold fast" shift hold} {
    puts [format "%-28s %10.2f %10.2f %10.2f" $label \
        [dict get $before $mode $check] [dict get $stitched $mode $check] [dict get $after $mode $check]]
}

# the new flops' own paths, both modes
set flop_cells [get_cells [lmap flop $added { sta_pattern [$flop getName] }]]
set flop_pins [get_pins -of_objects $flop_cells -filter "direction==input"]
read_sdc $shift_sdc
report_checks -path_delay min -corner fast -to $flop_pins -format end -group_path_count 10
report_checks -path_delay min -corner fast -through [get_pins -of_objects $flop_cells -filter "direction==output"] -format end -group_path_count 10
read_sdc $func_sdc
report_checks -path_delay max -corner slow -to $flop_pins -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
