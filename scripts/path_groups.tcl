# setup paths of one level or of the whole chip by group, at the period that CLK_PERIOD gives
#   LEVEL=flat|top|engine CORNER=SS|FF CLK_PERIOD=ps TOP_NETLIST= TOP_SPEF= ENGINE_NETLIST= ENGINE_SPEF= ENGINE_LIB=
#   OUT= (folder for the reports)
# Every endpoint whose worst path misses is put in one group: engine internal, offers, grants,
# maintenance, leaves and read-back, pipe ports, command port, ring, or top internal. The table
# gives each group's count and worst slack, and the reports give the ten worst paths of the
# design and the worst path of each group with every stage's delay. Read-only: it changes no
# constraint and writes no database.

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

set corner [setting CORNER]
set level [setting LEVEL]
set period [setting CLK_PERIOD]
set out [setting OUT]
if {$corner ni {SS FF} || $level ni {flat top engine}} { fail "CORNER=$corner LEVEL=$level is not a known case" }
file mkdir $out

set inputs {}
switch $level {
    flat { set names {TOP_NETLIST TOP_SPEF ENGINE_NETLIST ENGINE_SPEF} }
    top { set names {TOP_NETLIST TOP_SPEF ENGINE_LIB} }
    engine { set names {ENGINE_NETLIST ENGINE_SPEF} }
}
foreach name $names {
    set file [setting $name]
    if {![file readable $file]} { fail "$file cannot be read" }
    set files($name) $file
}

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

set ::clock_tree_built 1
if {$level eq "engine"} {
    read_verilog $files(ENGINE_NETLIST)
    if {[catch {link_design lookup_engine} message]} { fail "link: $message" }
    read_sdc constraints/lookup_engine.sdc
    read_spef $files(ENGINE_SPEF)
} else {
    if {$level eq "flat"} {
        read_verilog $files(ENGINE_NETLIST)
    } else {
        read_liberty $files(ENGINE_LIB)
    }
    read_verilog $files(TOP_NETLIST)
    if {[catch {link_design machias} message]} { fail "link: $message" }
    read_sdc constraints/machias_func.sdc
    if {$level eq "flat"} {
        set sram_cells [get_lib_cells [lmap sram $srams { string cat */ $sram }]]
        set_timing_derate -early 0.90 -cell_delay $sram_cells
        set_timing_derate -late 1.10 -cell_delay $sram_cells
    }
    read_spef $files(TOP_SPEF)
    if {$level eq "flat"} {
        for {set engine 0} {$engine < 8} {incr engine} {
            read_spef -path u_engine$engine $files(ENGINE_SPEF)
        }
    }
}
set clk_period [get_property [get_clocks clk] period]
if {abs($clk_period - $period) > 0.01} { fail "clk is timed at $clk_period ps, not at $period" }

# The crossing and port groups are the failing paths through their pins (in flat timing the
# engines' pins are hierarchical and no path lists them, so each group is a query of its own).
# The internal groups are the failing paths whose start and end both lie inside one engine, or
# both in the top's own registers. An endpoint counts in every group with a failing path into it.
proc failing {args} {
    return [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
        -sort_by_slack {*}$args]
}
proc engine_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        if {$::level eq "engine"} {
            lappend pins {*}[get_ports -quiet $pattern]
        } else {
            lappend pins {*}[get_pins -quiet [lmap engine {0 1 2 3 4 5 6 7} { string cat u_engine $engine / $pattern }]]
        }
    }
    if {[llength $pins] == 0} { fail "no pin matches $patterns" }
    return $pins
}
set groups {engine_internal offers grants maintenance leaves_readback reset pipe_ports command_port top_internal}
set queries [dict create \
    offers [list -through [engine_pins {cons_*}]] \
    grants [list -through [engine_pins {grant*}]] \
    maintenance [list -through [engine_pins {win maint_* core_rst_n xing_rst_n}]] \
    leaves_readback [list -through [engine_pins {lk_* rb_*}]]]
if {$level eq "engine"} {
    dict set queries reset [list -from [get_ports rst_n]]
    dict set queries pipe_ports [list -through [get_ports {pipe_*}]]
} else {
    dict set queries reset [list -from [get_ports rst_n]]
    dict set queries pipe_ports [list -through [get_ports {pipe*}]]
    dict set queries command_port [list -through [get_ports {cmd_*}]]
}
foreach group $groups {
    set count($group) 0
    set worst($group) {}
}
dict for {group query} $queries {
    set paths [failing {*}$query]
    set count($group) [llength $paths]
    if {[llength $paths]} { set worst($group) [lindex $paths 0] }
}
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 10 \
        -unique_paths_to_endpoint -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    dict set endpoints $end 1
    set group {}
    if {$level eq "engine"} {
        if {[string first / $start] >= 0 && [string first / $end] >= 0} { set group engine_internal }
    } elseif {[regexp {^(u_engine[0-7])/} $start -> a] && [regexp {^(u_engine[0-7])/} $end -> b]} {
        if {$a eq $b} { set group engine_internal }
    } elseif {[string first / $start] >= 0 && [string first / $end] >= 0 \
            && ![regexp {^u_engine[0-7]/} $start] && ![regexp {^u_engine[0-7]/} $end]} {
        set group top_internal
    }
    if {$group eq "" || [info exists seen($group,$end)]} continue
    set seen($group,$end) 1
    incr count($group)
    if {$worst($group) eq ""} { set worst($group) $path }
}
set table [open $out/groups_${level}_${corner}.txt w]
puts $table [format "%s %s at %.0f ps: %d failing endpoints; each counts in every group with a failing path into it" \
    $level $corner $period [dict size $endpoints]]
puts $table [format "%-18s %9s %10s %s" group endpoints worst_ps "start -> end of the worst path"]
foreach group $groups {
    if {$count($group) == 0} continue
    set path $worst($group)
    puts $table [format "%-18s %9d %10.1f %s -> %s" $group $count($group) [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table

# stage delays: the ten worst paths, then each group's worst
sta::redirect_file_begin $out/paths_${level}_${corner}.txt
puts "=== ten worst paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1
foreach group $groups {
    if {$count($group) == 0} continue
    set path $worst($group)
    puts "=== worst of $group"
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end
puts [format "worst %s %s setup %.1f" $level $corner [sta::worst_slack -max]]
set text [open $out/groups_${level}_${corner}.txt]
puts [read $text]
close $text
