# tclsh scripts/engine_clock_view.tcl IN.lib OUT.lib
#
# A view written from the placed engine, before its clock tree, puts the
# clock pins of all its registers on the clk pin (over a picofarad) and gives
# no insertion delay. The top's tree would then be built to drive that load.
# Such a pin gets the input capacitance of the engine's clock root buffer
# (BUFx12f_ASAP7_75t_SL, 2.34 fF) in the copy. A view of an engine with its
# tree is copied unchanged.

lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: engine_clock_view.tcl IN.lib OUT.lib"
    exit 2
}
set handle [open $source]
set lines [split [read $handle] \n]
close $handle

set root_buffer 2.34
set untreed 0
set pin ""
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("?([A-Za-z_\[\]0-9]+)"?\)} $line -> name]} {
        set pin $name
    }
    if {$pin eq "clk" && [regexp {^(\s*)(rise_|fall_)?capacitance : ([0-9.]+);} $line -> indent edge value]} {
        if {$value > 100} {
            set line "${indent}${edge}capacitance : $root_buffer;"
            incr untreed
        }
    }
    if {$pin eq "clk" && [regexp {^(\s*)(rise_|fall_)capacitance_range \(([0-9.]+), ([0-9.]+)\);} $line -> indent edge low high]} {
        if {$high > 100} {
            set line "${indent}${edge}capacitance_range ($root_buffer, $root_buffer);"
        }
    }
    lappend out $line
}
if {$untreed == 0} {
    puts "$source: clk pin already driven by a tree, copied unchanged"
} else {
    puts "$source: untreed clk pin, $untreed capacitance figures set to $root_buffer fF"
}
file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $out \n]
close $handle
