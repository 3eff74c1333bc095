source flow/lookup_engine/libraries.tcl
read_db $build/3_1_global.odb
read_constraints

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# scan flops of one clock, with their places
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# Flops are ordered up and down columns, an even number of them, so that every chain starts
# and ends near the spine edge where its scan ports are.
proc serpentine {flops columns} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach flop $flops {
            if {int(([lindex $flop 1] - $left) * $columns / $width) == $column} { lappend members $flop }
        }
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 2 $members]
    }
    return $order
}

# A chain never ends on the first stage of a synchronizer, so the last flop that is none moves
# to the end. Swapping the tail with the flop before it was not enough: the first stages of the
# ring node's clk end synchronizers sat side by side at the end of a chain, and the swap left one
# of them feeding the scan output.
proc settle_tail {chain} {
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {![string match *meta* [[lindex $chain $last 0] getName]]} break
    }
    if {$last < 0} { error "scan stitch: every flop of a chain is the first stage of a synchronizer" }
    return [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc stitch {chain index} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $previous
    puts "chain $index: [llength $chain] flops"
}

# clk chains
# The clk flops are dealt into four strips by x, one chain a strip, west to east as the scan
# ports stand.
set flops [lsort -integer -index 1 [scan_flops clk]]
set count [llength $flops]
for {set index 0} {$index < 4} {incr index} {
    set strip [lrange $flops [expr {$index * $count / 4}] [expr {($index + 1) * $count / 4 - 1}]]
    stitch [settle_tail [serpentine $strip 6]] $index
}

# ring_clk chain
set ring_flops [scan_flops ring_clk]
stitch [settle_tail [serpentine $ring_flops 2]] 4

# every scan flop in exactly one chain
set stitched [expr {$count + [llength $ring_flops]}]
set all 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr all
    if {[[$inst findITerm SI] getNet] eq "NULL"} { error "scan stitch: [$inst getName] is in no chain" }
}
if {$all != $stitched} { error "scan stitch: $all scan flops, $stitched in chains" }

# the tie cells and buffers that drove the unstitched scan outputs
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

write_db $build/3_2_stitch.odb
write_def $build/3_2_stitch.def
