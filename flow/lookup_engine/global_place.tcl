source flow/lookup_engine/libraries.tcl
read_db $build/2_3_scan.odb
read_constraints

# every endpoint timed, but for the scan inputs, which carry no data while scan_en is 0; the
# first stages of the reset synchronizers count as timed by their maximum delay
file mkdir $build/reports
check_setup -verbose -unconstrained_endpoints > $build/reports/unconstrained.txt
set report [open $build/reports/unconstrained.txt]
set untimed {}
foreach line [split [read $report] "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match *unconstrained* $pin] || [string match */SI $pin]} continue
    set bounded 0
    set end [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
    foreach path [find_timing_paths -to $end -path_delay max] {
        if {[$path is_path_delay]} { set bounded 1 }
    }
    if {!$bounded} { lappend untimed $pin }
}
close $report
if {[llength $untimed]} { error "global placement: [llength $untimed] endpoints are not timed, first [lindex $untimed 0]" }

# The cells fill under a third of the core outside the macros, so a target density of 0.6
# keeps the compare logic together in the middle instead of spreading it to the edges.
global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_global.odb
write_def $build/3_1_global.def
