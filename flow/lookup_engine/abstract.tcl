source flow/lookup_engine/libraries.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_2_grid"}]
read_db $build/$stage.odb

# Every layer in use is blocked over the whole engine, but for the top's band on M6, which
# the engine's own M6 blockages mark. The supply straps in the band stay as pins.
file mkdir $build/abstract
set blocked $build/abstract/lookup_engine_blocked.lef
write_abstract_lef -bloat_occupied_layers $blocked

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set band {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend band [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]
}
if {![llength $band]} { error "abstract: no M6 band in $stage" }
set band [list [tcl::mathfunc::min {*}$band] [tcl::mathfunc::max {*}$band]]
lassign $band band_low band_high

set file [open $blocked]
set text [read $file]
close $file
set obs [string first "\n  OBS\n" $text]
if {$obs < 0} { error "abstract: no obstructions in $blocked" }
set pins [string range $text 0 $obs]
set rest [string range $text [expr {$obs + 1}] end]
set pattern {(LAYER M6 ;\n\s+)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;}
if {![regexp $pattern $rest -> head x1 y1 x2 y2]} { error "abstract: no M6 obstruction in $blocked" }
set split "${head}RECT  $x1 $y1 $x2 $band_low ;\n     RECT  $x1 $band_high $x2 $y2 ;"
regsub $pattern $rest $split rest
set text $pins$rest
set file [open $build/abstract/lookup_engine.lef w]
puts -nonewline $file $text
close $file
file delete $blocked
