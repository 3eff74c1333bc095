source flow/machias/libraries.tcl
read_db $build/3_3_placed.odb
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl

# layers
# Clock wires take M6 and M7, the top's fastest layers, so the trunk from
# the west edge to the east engines stays within its 300 ps.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M6-M7

# clock trees
# The engines' clk and ring_clk pins are sinks that carry the insertion
# delay of their timing views, so the tree reaches the engines' registers
# together with the top's own. The skew bound is the specification's spread
# at the eight engine pins (Clocking), which the tree builder would otherwise
# spend on data paths. The slew aim of 55 ps at SS keeps the clock pins near
# 40 ps at TT, within the kit's 60 ps there, with fewer levels than the
# libraries' own aim of 33 ps, which took the trunk past its 300 ps.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
    -max_skew 20 -max_slew 55 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# constraints again, on the built tree
set ::clock_tree_built 1
read_sdc constraints/machias_func.sdc

# engine clock pins
# The tree builder balances each engine's registers, its pin plus the
# view's insertion delay, against the top's own, but leaves the eight pins
# up to 60 ps apart, the far ones latest. A delay buffer in front of the
# earliest pin at a time brings them within the specification's 20 ps.
estimate_parasitics -placement
set engine_pins [lmap engine {0 1 2 3 4 5 6 7} { get_pins u_engine$engine/clk }]
for {set step 0} {$step < 24} {incr step} {
    set arrivals [lmap pin $engine_pins { get_property $pin arrival_max_rise }]
    set order [lsort -real -indices $arrivals]
    set earliest [lindex $arrivals [lindex $order 0]]
    set latest [lindex $arrivals [lindex $order end]]
    puts [format "engine clk pins %.1f to %.1f ps" $earliest $latest]
    if {$latest - $earliest <= 10} break
    set pin [lindex $engine_pins [lindex $order 0]]
    insert_buffer -load_pins $pin -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name engine_clock_delay$step -net_name engine_clock_delay$step
    estimate_parasitics -placement
}
detailed_placement

# skew plan: the arbiter's decision registers
# The offers from the engines end at the arbiter's decision registers (grant, mark_*, refused)
# and at early, which the decision reads back a cycle later; the grants start there. At 888 ps
# the offers missed by about 30 ps while the grants to the engines had 43 ps and more, and the
# paths that start and end in this group are not moved by it. On each leaf net the decision
# registers are taken off the leaf buffer and given weaker LVT buffers of their own, four
# registers at most to one, fed from the leaf buffer's input, so that they stay at their
# neighbours' depth in the tree and
# are clocked later by the slower drive. A buffer added in front of them instead, one level
# deeper, made the gate-level runs of the bench read a memory at power-up. The grants' slack
# less 5 ps bounds the skew (Machias-EXP specification, Clocking).
set decision_registers {}
foreach pattern {grant mark_valid mark_tree mark_leaf mark_slot refused early} {
    lappend decision_registers {*}[get_cells -quiet "u_consume_arbiter.${pattern}\[*\]*"]
}
if {[llength $decision_registers] != 64 + 8 + 8 + 64 + 16 + 8 + 64} {
    error "clock tree: [llength $decision_registers] decision registers, not 232"
}
set db_block [ord::get_db_block]
set leaf_pins {}
foreach pin [get_pins -of_objects $decision_registers -filter "name==CLK"] {
    dict lappend leaf_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name [get_cells -of_objects $pin]]
}
set step 0
set dbu [$db_block getDbUnitsPerMicron]
dict for {net_name insts} $leaf_pins {
    set net [$db_block findNet $net_name]
    set leaf ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] } }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        error "clock tree: $net_name is not driven by a tree buffer"
    }
    set feed [[$leaf findITerm A] getNet]

    # at most four registers a buffer, in runs along x, so that every skew buffer has about the
    # same load and delay; one buffer for a whole leaf net gave loads of 1 to 24 and let paths
    # inside the group see up to 100 ps of skew
    set placed {}
    foreach name $insts {
        set inst [$db_block findInst $name]
        lassign [$inst getLocation] x y
        lappend placed [list $name $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set count [llength $placed]
    set chunks [expr {($count + 3) / 4}]
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
        set first [expr {$chunk * $count / $chunks}]
        set last [expr {($chunk + 1) * $count / $chunks - 1}]
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach entry [lrange $placed $first $last] {
            lassign $entry name x y
            set iterm [[$db_block findInst $name] findITerm CLK]
            $iterm disconnect
            $iterm connect $feed
            lappend loads [get_pins $name/CLK]
            incr sum_x $x
            incr sum_y $y
        }
        set size [llength $loads]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
            -location [list [expr {double($sum_x) / $size / $dbu}] [expr {double($sum_y) / $size / $dbu}]] \
            -buffer_name arbiter_skew$step -net_name arbiter_skew$step
        incr step
    }
}
puts "decision registers: [llength $decision_registers] on [dict size $leaf_pins] leaf nets, on $step buffers of their own"
estimate_parasitics -placement
detailed_placement

# repair at both corners
# A small hold margin covers the extraction that follows routing.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def

# reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -sort_by_slack
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -sort_by_slack
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
