source flow/lookup_engine/libraries.tcl
read_db $build/2_2_grid.odb
read_constraints

# scan flops
# Synthesis maps every register to a DFFHQN, whose scan twin SDFH has the same D, CLK and QN,
# so the swap keeps each register's name and polarity. SE goes to scan_en now; SI stays open
# until the chains are stitched by place after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} { error "scan swap: registers without a scan twin: [lrange $plain 0 9]" }

write_db $build/2_3_scan.odb
write_def $build/2_3_scan.def
