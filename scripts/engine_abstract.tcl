# tclsh scripts/engine_abstract.tcl IN.lef OUT.lef
#
# The engine's abstract bloats its obstructions 23 nm past the outline. Its
# pipe pins lie on M5 at the outline under an M6 supply strap, so the only
# way into them is an M5 wire from outside, which the bloat shorts. The copy
# clips every obstruction to the outline and leaves the rest as it is.

lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: engine_abstract.tcl IN.lef OUT.lef"
    exit 2
}
set handle [open $source]
set lines [split [read $handle] \n]
close $handle

set width ""
set in_obstructions 0
set clipped 0
set out {}
foreach line $lines {
    regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        if {$width eq ""} {
            puts stderr "$source: obstruction before the macro's SIZE"
            exit 1
        }
        set box [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
        if {$box ne [list $x1 $y1 $x2 $y2]} { incr clipped }
        lassign $box x1 y1 x2 y2
        if {$x2 <= $x1 || $y2 <= $y1} continue
        set line "${indent}RECT  $x1 $y1 $x2 $y2 ;"
    }
    lappend out $line
}
if {$width eq ""} {
    puts stderr "$source: no macro SIZE"
    exit 1
}
file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $out \n]
close $handle
puts "$source: $clipped obstructions clipped to the ${width} x ${height} um outline"
