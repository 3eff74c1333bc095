# tclsh scripts/top_scan_cells.tcl KIT_VERILOG_FOLDER OUT.v
#
# The kit ships cell models for RVT alone, and the netlists use LVT and SLVT
# cells too, so every model is written once for each flavour, with the UDP
# primitives once. Each register output gets 10 ps of delay, because the
# zero-delay clock tree of a netlist would otherwise let a flop take its
# neighbour's new value on the same edge.

lassign $argv folder target
if {$folder eq "" || $target eq ""} {
    puts stderr "usage: top_scan_cells.tcl KIT_VERILOG_FOLDER OUT.v"
    exit 2
}
set files [lsort [glob -nocomplain $folder/asap7sc7p5t_*_RVT_TT_*.v]]
lappend files $folder/empty.v
if {[llength $files] != 6} {
    puts stderr "expected five RVT model files and empty.v in $folder, found: $files"
    exit 1
}

set primitives {}
set modules {}
foreach file $files {
    set handle [open $file]
    set block ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(module|primitive)\s} $line]} {
            set block $line
        } elseif {$block ne ""} {
            append block \n $line
        }
        if {[regexp {^\s*endprimitive} $line]} {
            regexp {^\s*primitive\s+(\w+)} $block -> name
            dict set primitives $name $block
            set block ""
        } elseif {[regexp {^\s*endmodule} $line]} {
            if {[regexp {^\s*module\s+\w+_ASAP7_75t_R\M} $block]} { lappend modules $block }
            set block ""
        }
    }
    close $handle
}
if {[llength $modules] < 150} {
    puts stderr "only [llength $modules] cell models read from $folder"
    exit 1
}

set out [open $target w]
puts $out "`timescale 1ns/10ps"
puts $out "`celldefine"
dict for {name primitive} $primitives {
    puts $out $primitive
}
set flops 0
foreach module $modules {
    if {[regexp {altos_dff|altos_latch} $module]} {
        set count [regsub -all {buf \((QN?), } $module {buf #0.01 (\1, } module]
        incr flops [expr {$count > 0}]
    }
    foreach flavour {R L SL} {
        puts $out [regsub {(module\s+\w+_ASAP7_75t_)R\M} $module "\\1$flavour"]
    }
}
puts $out "`endcelldefine"
close $out
puts "[llength $modules] cell models in three flavours, $flops registers delayed, [dict size $primitives] primitives"
