# flat timing of machias with its eight engines, one corner and mode a session
#   CLK_PERIOD=ps CORNER=SS|FF MODE=func|shift LEVEL=flat|top TOP_NETLIST= TOP_SPEF= ENGINE_NETLIST= ENGINE_SPEF= ENGINE_LIB=
# LEVEL=top times the same top against the engine's timing view instead of
# its netlist, which gives the top's own figures at the same pins.

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

set corner [setting CORNER]
set mode [setting MODE]
set level [setting LEVEL]
if {$corner ni {SS FF} || $mode ni {func shift} || $level ni {flat top}} {
    fail "CORNER=$corner MODE=$mode LEVEL=$level is not a known case"
}
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set inputs [list $top_netlist $top_spef constraints/machias_$mode.sdc]
if {$level eq "flat"} {
    set engine_netlist [setting ENGINE_NETLIST]
    set engine_spef [setting ENGINE_SPEF]
    lappend inputs $engine_netlist $engine_spef
} else {
    set engine_lib [setting ENGINE_LIB]
    lappend inputs $engine_lib
}
foreach file $inputs {
    if {![file readable $file]} { fail "$file cannot be read" }
}

# libraries of the corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
    }
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set srams {fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32}
foreach sram $srams {
    read_liberty $nldm/$sram.lib
}

# netlists
if {$level eq "flat"} {
    read_verilog $engine_netlist
} else {
    read_liberty $engine_lib
}
read_verilog $top_netlist
if {[catch {link_design machias} message]} { fail "link: $message" }
for {set engine 0} {$engine < 8} {incr engine} {
    set cell [get_cells -quiet u_engine$engine]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "lookup_engine"} { fail "u_engine$engine is not a lookup_engine" }
}

# constraints on the built tree, at the period that CLK_PERIOD gives the functional mode
set period [setting CLK_PERIOD]
set ::clock_tree_built 1
read_sdc constraints/machias_$mode.sdc
if {$mode eq "func"} {
    set clk_period [get_property [get_clocks clk] period]
    if {abs($clk_period - $period) > 0.01} { fail "clk is timed at $clk_period ps, not at $period" }
    puts [format "clk period %.0f ps" $clk_period]
}
# The SRAM views are typical only, so their cells take the wider derate
# that the engine's own constraints give them.
if {$level eq "flat"} {
    set sram_cells [get_lib_cells [lmap sram $srams { string cat */ $sram }]]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# parasitics
read_spef $top_spef
if {$level eq "flat"} {
    for {set engine 0} {$engine < 8} {incr engine} {
        read_spef -path u_engine$engine $engine_spef
    }
}
proc report_text {args} {
    sta::redirect_string_begin
    {*}$args
    return [sta::redirect_string_end]
}
set annotation [report_text report_parasitic_annotation]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} { fail "the annotation report cannot be read" }
# Outputs that drive nothing, such as a full adder's unused carry, have no
# wire to annotate; any other driver without parasitics fails the run.
if {$missing > 0} {
    set loaded {}
    foreach pin [lrange [split [report_text report_parasitic_annotation -report_unannotated] \n] 1 end] {
        set pin [string trim $pin]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} continue
        lappend loaded $pin
    }
    puts "$missing drivers without parasitics, [llength $loaded] of them with loads"
    if {[llength $loaded] > 0} { fail "[llength $loaded] loaded drivers carry no parasitics, such as [lrange $loaded 0 4]" }
}

# crossings
# Each group is the set of engine pins that one kind of transfer passes.
set crossings {
    offers {cons_*}
    grants {grant*}
    maintenance {win maint_* core_rst_n xing_rst_n}
    leaves {lk_*}
    readback {rb_*}
    pipe_in {pipe_req_valid pipe_req_key* pipe_req_tag*}
    pipe_out {pipe_req_ready pipe_rsp_*}
    ring {ring_in_* ring_out_*}
    scan {scan_in* scan_out*}
}
set results {}
dict for {name patterns} $crossings {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet [lmap engine {0 1 2 3 4 5 6 7} { string cat u_engine $engine / $pattern }]]
    }
    if {[llength $pins] == 0} { fail "no engine pin matches $name ($patterns)" }
    set line [format "crossing %-12s" $name]
    foreach side {max min} {
        set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            append line [format " %s %9s" $side none]
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        append line [format " %s %9.1f" $side $slack]
        dict set results $name $side $slack
        report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    puts $line
}

# whole design
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end -sort_by_slack
report_checks -path_delay min -group_path_count 5 -format end -sort_by_slack
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "whole %s %s %s setup %.1f hold %.1f" $level $corner $mode $worst_setup $worst_hold]

set missed {}
dict for {name sides} $results {
    dict for {side slack} $sides {
        if {$slack < 0} { lappend missed "$name $side [format %.1f $slack]" }
    }
}
if {$worst_setup < 0} { lappend missed "whole max [format %.1f $worst_setup]" }
if {$worst_hold < 0} { lappend missed "whole min [format %.1f $worst_hold]" }
if {[llength $missed]} {
    puts "FAIL: $level $corner $mode misses: [join $missed {, }]"
    exit 1
}
puts "pass: $level $corner $mode"
