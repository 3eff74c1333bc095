source flow/machias/libraries.tcl
read_db $build/2_3_scan.odb
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# port buffers
# scan_en and test_mode sit under case analysis in the functional mode, so
# the port buffering passes them over and they get theirs by hand.
buffer_ports
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_port -net_name ${port}_buffered
    }
}

# withdraw of doubled grants
# Each pipe's withdraw register drives the gates that turn a withdrawn result
# into a miss, which stand in the port strip beside the engine's result pins.
# The gates are moved to their pins after global placement. The registers are
# left to the placer: held at their engines' edges, as ECO 1 placed them, they
# pulled the doubled-grant compare and the marks along the spine, and the
# arbiter's decision missed by 17 to 104 ps. Placed freely they stand in the
# spine, and their results keep their margin in flat timing.
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set withdraw_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_consume_arbiter\.withdraw\\?\[(\d+)\\?\]} [$inst getName] -> pipe]
        && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set withdraw_flops $pipe $inst
    }
}
if {[dict size $withdraw_flops] == 0} {
    error "no withdraw register u_consume_arbiter.withdraw* in the netlist"
}

# the cell pin that drives a net, past buffers and inverters
proc net_source {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# the gate behind each result port of a pipe, with the engine pin that it reads
proc result_gates {pipe flop} {
    set block [ord::get_db_block]
    set engine [$block findInst u_engine$pipe]
    set gates {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^pipe${pipe}_rsp_(hit|id|action)" [$bterm getName]]} continue
        set output [net_source [$bterm getNet]]
        set engine_pin ""
        set gated 0
        if {$output ne ""} {
            set gate [$output getInst]
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal]} continue
                set source [net_source [$iterm getNet]]
                if {$source eq ""} continue
                if {[[$source getInst] getName] eq [$flop getName]} { set gated 1 }
                if {[[$source getInst] getName] eq [$engine getName]} { set engine_pin $source }
            }
        }
        if {!$gated || $engine_pin eq ""} {
            error "[$bterm getName] has no gate between u_engine$pipe and its port buffer that the withdraw register drives"
        }
        lappend gates $gate $engine_pin
    }
    if {[llength $gates] == 0} { error "pipe $pipe has no result ports" }
    return $gates
}

for {set pipe 0} {$pipe < 8} {incr pipe} {
    if {![dict exists $withdraw_flops $pipe]} { error "pipe $pipe has no withdraw register" }
    result_gates $pipe [dict get $withdraw_flops $pipe]
}

global_placement -timing_driven -density 0.5

# Global placement may size or buffer the gates, so they are found again.
set moved 0
for {set pipe 0} {$pipe < 8} {incr pipe} {
    set engine_box [[$block findInst u_engine$pipe] getBBox]
    if {[$engine_box yMin] > [$die yMax] / 2} {
        set strip_y [expr {([$engine_box yMax] + [$die yMax]) / 2}]
    } else {
        set strip_y [expr {([$die yMin] + [$engine_box yMin]) / 2}]
    }
    foreach {gate engine_pin} [result_gates $pipe [dict get $withdraw_flops $pipe]] {
        set master [$gate getMaster]
        $gate setLocation [expr {[[$engine_pin getBBox] xCenter] - [$master getWidth] / 2}] [expr {$strip_y - [$master getHeight] / 2}]
        incr moved
    }
}
puts "result gates beside their engine pins: $moved"

write_db $build/3_1_global.odb
write_def $build/3_1_global.def
