# Run in openroad on a routed DEF: DEF=final.def openroad -exit scripts/clock_tree.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}
proc pass {text} { puts "ok: $text" }

# budgets of the engine's clock tree at SS (ps)
set insertion_limit 250.0
set port_limit 15.0

if {[catch {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32}
    foreach macro $macros { read_lef $platform/lef/$macro.lef }
    foreach vt {LVT SLVT RVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
        }
    }
    foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }
    if {![file exists $::env(DEF)]} { error "no DEF at $::env(DEF)" }
    read_def $::env(DEF)
    set ::clock_tree_built 1
    read_sdc constraints/lookup_engine.sdc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} message]} {
    puts "FAIL: cannot time the layout: $message"
    exit 1
}

# arrival of the active edge, midway between early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    expr {($early + $late) / 2.0}
}

# registers of a clock by their scan flops, and the SRAM clock pins
proc clock_pins {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match SDFH* $cell] || [string match fake* $cell]} { lappend found $pin }
    }
    return $found
}

foreach {clock ports} {
    clk {pipe_* win maint_* core_rst_n xing_rst_n grant* cons* lk_* rb_*}
    ring_clk {ring_in_* ring_out_*}
} {
    set pins [clock_pins $clock]
    if {![llength $pins]} {
        fail "$clock reaches no register"
        continue
    }

    # a built tree: no register clock pin hangs on the port's own net
    set untreed 0
    foreach pin $pins {
        if {[get_full_name [get_nets -of_objects $pin]] eq $clock} { incr untreed }
    }
    if {$untreed} { fail "$clock: $untreed clock pins are driven straight from the port, with no tree" }

    # insertion delay and skew
    set times {}
    set register_times {}
    set missing 0
    foreach pin $pins {
        set time [arrival $pin]
        if {$time eq ""} { incr missing; continue }
        dict set times [get_full_name $pin] $time
        if {![string match fake* [get_property [$pin instance] ref_name]]} { lappend register_times $time }
    }
    if {$missing} { fail "$clock: $missing clock pins have no arrival" }
    if {![llength $register_times]} { continue }
    set insertion [tcl::mathfunc::max {*}[dict values $times]]
    set earliest [tcl::mathfunc::min {*}$register_times]
    set latest [tcl::mathfunc::max {*}$register_times]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set line [format "%s: insertion delay %.1f ps, registers %.1f to %.1f ps (skew %.1f ps), %d clock pins" \
        $clock $insertion $earliest $latest [expr {$latest - $earliest}] [dict size $times]]
    if {$insertion > $insertion_limit} {
        fail "$line, over $insertion_limit ps"
    } else {
        pass $line
    }

    # port registers against the mean
    set port_pins [get_ports $ports]
    set ends {}
    foreach path [find_timing_paths -from $port_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [$path pin]
    }
    foreach path [find_timing_paths -to $port_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path startpoint]
    }
    set port_registers {}
    foreach pin $ends {
        if {[catch {$pin instance} cell] || $cell eq "NULL"} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq "" || ![dict exists $times [get_full_name $clock_pin]]} continue
        dict set port_registers [get_full_name $clock_pin] [dict get $times [get_full_name $clock_pin]]
    }
    if {![dict size $port_registers]} {
        fail "$clock: no port registers found"
        continue
    }
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $port_registers {
        if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_pin $pin
        }
    }
    set line [format "%s: %d port registers within %.1f ps of the mean %.1f ps, worst %s" \
        $clock [dict size $port_registers] $worst $mean $worst_pin]
    if {$worst > $port_limit} {
        fail "$line, over $port_limit ps"
    } else {
        pass $line
    }
}

if {[llength $failures]} {
    puts "clock_tree: [llength $failures] failed"
    exit 1
}
puts "clock_tree: all passed"
