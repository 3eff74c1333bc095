source flow/lookup_engine/libraries.tcl
read_db $build/3_3_placed.odb
read_constraints

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers. They are taken off here and hung on the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# tree
# A tree builder that spends skew on timing is given its bound on skew here, to keep the port
# registers near their mean, which the port budgets count from.
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
# The buffers are SLVT, because the top balances its own registers against this tree's
# insertion delay, and with LVT buffers that was 221 ps and took the top past its 550 ps.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -apply_ndr root_only {*}$tree_options

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own, fed from the net that feeds the nearest leaf buffer of
# the ungated clk tree, so that it is clocked at the registers' level and not ahead of them.
# Skew plan for stage 2 (node read data through the node code's correction to the header
# memory's address), whose two SRAM arcs the typical-only views fix: the node memory's buffer is
# a BUFx12f, which drives its two clock pins (50 fF) sooner than the leaf's own cell, and the
# header memory's a BUFx4f, which clocks it later. Both stay at their registers' depth in the
# tree: clocked one level earlier, the node memory read in the same zero-delay step as the
# registers that it feeds, and the gate-level runs of the bench then failed.
set sram_buffers {u_node_memory.u_macro BUFx12f_ASAP7_75t_SL u_header_memory.u_macro BUFx4f_ASAP7_75t_SL}
proc on_free_tree {inst} {
    set block [ord::get_db_block]
    set clock_port [$block findBTerm clk]
    for {set depth 0} {$depth < 12} {incr depth} {
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
        if {$clock_port in [$net getBTerms]} { return 1 }
        set inst ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
        if {$inst eq ""} { return 0 }
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set flops 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops && [on_free_tree $inst]} { lappend leaves $inst }
}
if {![llength $leaves]} { error "clock tree: no leaf buffers of clk for the SRAM clock pins" }

set dbu [$block getDbUnitsPerMicron]
set pins_of {}
foreach iterm $sram_pins { dict lappend pins_of [[$iterm getInst] getName] $iterm }
dict for {name iterms} $pins_of {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set cell [[$best getMaster] getName]
    if {[dict exists $sram_buffers $name]} { set cell [dict get $sram_buffers $name] }
    set loads {}
    foreach iterm $iterms {
        $iterm connect $feed
        lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
    }
    set stem [string map {. _ [ _ ] _ \\ {}} $name]
    insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${stem}_clock -net_name ${stem}_clock
    puts [format "%s clocked beside %s, %.1f um away" $name [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement
check_placement

# constraints again, now that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

file mkdir $build/reports
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
