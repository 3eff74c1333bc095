# openroad -exit scripts/top_clock_check.tcl, from the project's root
# DEF, SPEF (or ESTIMATE=1 for estimated wires), ENGINE_LEF and ENGINE_LIB name the inputs.

set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/machias/6_final.def"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/machias/6_final.spef"}]
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/lookup_engine/abstract/lookup_engine.lef"}]
set engine_lib [expr {[info exists ::env(ENGINE_LIB)] ? $::env(ENGINE_LIB) : "build/lookup_engine/views/lookup_engine_ss.lib"}]
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

set inputs [list $def $engine_lef $engine_lib]
if {!$estimate} { lappend inputs $spef }
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL: $file cannot be read"
        exit 1
    }
}

# insertion delay inside the engine, from its view, as a table over the
# slew at the clock pin
proc insertion_table {lib pin} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { set start [string first "pin($pin)" $text] }
    if {$start < 0} { return -code error "$lib has no pin $pin" }
    set body [string range $text $start [expr {$start + 20000}]]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $body -> template values]} {
        return -code error "$lib gives no max_clock_tree_path for $pin"
    }
    set values [split $values ,]
    if {$template eq "scalar"} { return [list {0} $values] }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
        return -code error "$lib has no index for $template"
    }
    return [list [split $index ,] $values]
}
proc interpolate {table slew} {
    lassign $table index values
    if {[llength $index] == 1 || $slew <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set high [lindex $index $i]
        if {$slew <= $high || $i == [llength $index] - 1} {
            set low [lindex $index [expr {$i - 1}]]
            set share [expr {($slew - $low) / ($high - $low)}]
            set from [lindex $values [expr {$i - 1}]]
            return [expr {$from + $share * ([lindex $values $i] - $from)}]
        }
    }
}
set clk_table [insertion_table $engine_lib clk]
set ring_clk_table [insertion_table $engine_lib ring_clk]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $engine_lef
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz]
    }
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $engine_lib
read_def $def
set ::clock_tree_built 1
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl
if {$estimate} {
    estimate_parasitics -placement
    puts "note: estimated wires, not extracted"
} else {
    read_spef $spef
}

# Arrivals are the late ones at SS, derate included, against the clocking
# budgets of the Machias-EXP specification (Clocking).
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc engine_insertion {pin table} {
    return [interpolate $table [get_property [get_pins $pin] slew_max_rise]]
}

# clk at the engines
set engine_arrivals {}
set engine_clk 0
for {set engine 0} {$engine < 8} {incr engine} {
    lappend engine_arrivals [arrival u_engine$engine/clk]
    set engine_clk [expr {max($engine_clk, [engine_insertion u_engine$engine/clk $clk_table])}]
}
set latest [tcl::mathfunc::max {*}$engine_arrivals]
set earliest [tcl::mathfunc::min {*}$engine_arrivals]
verdict [expr {$latest <= 300}] [format "clk port to engine clk pins %.1f to %.1f ps (at most 300)" $earliest $latest]
verdict [expr {$latest - $earliest <= 20}] [format "spread at the eight engine clk pins %.1f ps (at most 20)" [expr {$latest - $earliest}]]
verdict [expr {$engine_clk <= 250}] [format "engine insertion delay %.1f ps from its view (at most 250)" $engine_clk]

# clk at every register
set top_latest 0
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "is_clock==1"] {
    set top_latest [expr {max($top_latest, [get_property $pin arrival_max_rise])}]
}
set port_to_register [expr {max($top_latest, $latest + $engine_clk)}]
verdict [expr {$port_to_register <= 550}] [format "clk port to any register %.1f ps (top %.1f, engines %.1f; at most 550)" $port_to_register $top_latest [expr {$latest + $engine_clk}]]

# ring_clk between neighbouring ring nodes
proc mean_arrival {pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} { return -code error "no register clock pin matches $pattern" }
    set sum 0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}
set ring_nodes [list top [mean_arrival {u_ring_node.*/CLK}]]
foreach engine {0 1 2 3 7 6 5 4} {
    lappend ring_nodes u_engine$engine [expr {[arrival u_engine$engine/ring_clk] + [engine_insertion u_engine$engine/ring_clk $ring_clk_table]}]
}
lappend ring_nodes output [mean_arrival {ring_out_*/CLK}]
foreach {from from_time} [lrange $ring_nodes 0 end-2] {to to_time} [lrange $ring_nodes 2 end] {
    verdict [expr {abs($to_time - $from_time) <= 50}] [format "ring_clk %s to %s %.1f ps apart (at most 50)" $from $to [expr {$to_time - $from_time}]]
}

if {$failures} {
    puts "$failures failed"
    exit 1
}
puts "all passed"
