# port timing of machias in one model, one corner a session
#   MODEL=view|top|flat CORNER=SS|FF OUT= TOP_VIEW= TOP_NETLIST= TOP_SPEF= ENGINE_LIB= ENGINE_NETLIST= ENGINE_SPEF=
#   MODEL=summary OUT=   (tclsh) gathers the six results into OUT/summary.txt

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}
proc readable {file} {
    if {![file readable $file]} { fail "$file cannot be read" }
    return $file
}

set model [setting MODEL]
set out [setting OUT]

# port groups
set groups {}
for {set pipe 0} {$pipe < 8} {incr pipe} {
    lappend groups pipe${pipe}_in input [list pipe${pipe}_req_valid pipe${pipe}_req_key\[*\] pipe${pipe}_req_tag\[*\]]
    lappend groups pipe${pipe}_out output [list pipe${pipe}_req_ready pipe${pipe}_rsp_*]
}
lappend groups command_in input {cmd_valid cmd_data[*]}
lappend groups command_out output {cmd_ready}

# summary
if {$model eq "summary"} {
    set slack {}
    set missing {}
    set absent {}
    foreach corner {SS FF} {
        foreach kind {view top flat} {
            set file $out/${kind}_$corner.txt
            if {![file readable $file]} {
                lappend missing "$kind $corner has no results"
                lappend absent "$kind $corner"
                continue
            }
            set handle [open $file]
            foreach line [split [read $handle] \n] {
                if {[regexp {^slack (\S+) (\S+)$} $line -> name value] && $value ne "none"} {
                    dict set slack $corner $kind $name $value
                }
            }
            close $handle
        }
    }
    set lines [list "worst slack in ps, setup at SS and hold at FF" ""]
    lappend lines [format "%-12s %8s %8s %8s %9s %9s   %8s %8s %8s %9s %9s" group SS:view SS:top SS:flat view-top view-flat \
        FF:view FF:top FF:flat view-top view-flat]
    foreach {name direction patterns} $groups {
        set line [format %-12s $name]
        foreach corner {SS FF} {
            set values {}
            foreach kind {view top flat} {
                if {[dict exists $slack $corner $kind $name]} {
                    lappend values [dict get $slack $corner $kind $name]
                    append line [format " %8.1f" [lindex $values end]]
                } else {
                    lappend values ""
                    append line [format " %8s" none]
                    if {"$kind $corner" ni $absent} { lappend missing "$name $kind $corner has no path" }
                }
            }
            lassign $values view top flat
            foreach other [list $top $flat] {
                if {$view eq "" || $other eq ""} {
                    append line [format " %9s" -]
                } else {
                    append line [format " %9.1f" [expr {$view - $other}]]
                }
            }
            if {$corner eq "SS"} { append line "  " }
        }
        lappend lines $line
    }
    if {[llength $missing]} {
        lappend lines "" "FAIL: [join $missing {, }]"
    }
    set handle [open $out/summary.txt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    if {[llength $missing]} { exit 1 }
    exit 0
}

set corner [setting CORNER]
if {$corner ni {SS FF} || $model ni {view top flat}} {
    fail "CORNER=$corner MODEL=$model is not a known case"
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
file mkdir $out

# libraries of the corner
if {$model eq "view"} {
    set view [readable [setting TOP_VIEW]]
    read_liberty $view
} else {
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT SLVT RVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty [readable $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
        }
        read_liberty [readable $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
        read_liberty [readable $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    set srams {fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32}
    foreach sram $srams {
        read_liberty [readable $nldm/$sram.lib]
    }
}

# wrapper around the view
# Every pin and bus of the view's cell becomes a top port of the same name and width.
if {$model eq "view"} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set widths {}
    set ports {}
    set inside 0
    foreach line [split $text \n] {
        if {[regexp {^  type \("?(\w+)"?\)} $line -> type]} continue
        if {[regexp {^\s+bit_from : (\d+);} $line -> from]} {
            dict set widths $type from $from
            continue
        }
        if {[regexp {^\s+bit_to : (\d+);} $line -> to]} {
            dict set widths $type to $to
            continue
        }
        if {[regexp {^  cell \("?(\w+)"?\)} $line -> name]} {
            set inside [expr {$name eq "machias"}]
            continue
        }
        if {!$inside} continue
        if {[regexp {^    (pin|bus)\("?(\w+)"?\) \{} $line -> kind port]} {
            dict set ports $port range ""
            continue
        }
        if {[regexp {^\s+direction : (\w+);} $line -> direction] && ![dict exists $ports $port direction]} {
            dict set ports $port direction $direction
        }
        if {[regexp {^\s+bus_type : "?(\w+)"?;} $line -> type]} {
            dict set ports $port range "\[[dict get $widths $type from]:[dict get $widths $type to]\] "
        }
    }
    if {[dict size $ports] == 0} { fail "$view has no cell machias with pins" }

    set wrapper $out/view_wrapper_$corner.v
    set handle [open $wrapper w]
    puts $handle "module machias_view ([join [dict keys $ports] {, }]);"
    dict for {port fields} $ports {
        puts $handle "    [dict get $fields direction] [dict get $fields range]$port;"
    }
    puts $handle "    machias u_machias ([join [lmap port [dict keys $ports] { string cat . $port ( $port ) }] {, }]);"
    puts $handle endmodule
    close $handle
    read_verilog $wrapper
    if {[catch {link_design machias_view} message]} { fail "link: $message" }
    if {[get_property [get_cells u_machias] ref_name] ne "machias" || ![get_property [get_cells u_machias] is_macro]} {
        fail "u_machias is not the view's macro"
    }
}

# netlists
if {$model ne "view"} {
    if {$model eq "flat"} {
        read_verilog [readable [setting ENGINE_NETLIST]]
    } else {
        read_liberty [readable [setting ENGINE_LIB]]
    }
    read_verilog [readable [setting TOP_NETLIST]]
    if {[catch {link_design machias} message]} { fail "link: $message" }
    for {set engine 0} {$engine < 8} {incr engine} {
        set cell [get_cells -quiet u_engine$engine]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne "lookup_engine"} { fail "u_engine$engine is not a lookup_engine" }
    }
}

# constraints
# The clock is propagated in the view too, because with an ideal clock the
# timer takes the view's clock tree delay back out of every arc.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells take the wider derate
# that the engine's constraints, and so the engine's views, give them.
if {$model eq "flat"} {
    set sram_cells [get_lib_cells [lmap sram $srams { string cat */ $sram }]]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}
set_load 5 [all_outputs]
foreach {name direction patterns} $groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} { fail "no port matches $name ($patterns)" }
    if {$direction eq "input"} {
        set_input_delay 0 -clock clk $ports
    } else {
        set_output_delay 0 -clock clk $ports
    }
}

# parasitics
if {$model ne "view"} {
    read_spef [readable [setting TOP_SPEF]]
    if {$model eq "flat"} {
        set engine_spef [readable [setting ENGINE_SPEF]]
        for {set engine 0} {$engine < 8} {incr engine} {
            read_spef -path u_engine$engine $engine_spef
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} { fail "the annotation report cannot be read" }
    # Outputs that drive nothing, such as a full adder's unused carry, have no wire.
    set loaded 0
    foreach line [split $annotation \n] {
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} { incr loaded }
    }
    puts "$missing drivers without parasitics, $loaded of them with loads"
    if {$loaded > 0} { fail "$loaded loaded drivers carry no parasitics" }
}

# worst path of each group
set results {}
foreach {name direction patterns} $groups {
    set ports [get_ports $patterns]
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $ends $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts [format "group %-12s %s none" $name $side]
        lappend results "slack $name none"
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set slack [get_property $worst slack]
    puts [format "group %-12s %s %8.1f" $name $side $slack]
    lappend results [format "slack %s %.1f" $name $slack]
    report_checks $ends $ports -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1
}
set handle [open $out/${model}_$corner.txt w]
puts $handle [join $results \n]
close $handle
if {[lsearch -glob $results "* none"] >= 0} { fail "$model $corner: a port group has no path" }
puts "pass: $model $corner"
