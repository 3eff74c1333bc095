# laypnr hook of the top's global route: long and late signal nets on M6 and M7
# The spine's lower layers are full of the top's own wiring, while M7 is
# about 3% used. Nets that span over 150 um of the die, and nets over 40 um
# on the 400 worst late paths, take the two upper layers, which the router
# keeps to where it can. Taking every net over 60 um there left 770,000
# violations on M6 at the first pass of detailed routing.
proc net_span {net} {
    set box [$net getTermBBox]
    if {$box eq "NULL"} { return 0 }
    return [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
}

set long_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[net_span $net] >= 150} { dict set long_nets [$net getName] 1 }
}

estimate_parasitics -placement
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set sta_net [get_nets -quiet -of_objects $pin]
        if {$sta_net eq ""} continue
        set net [[ord::get_db_block] findNet [get_full_name $sta_net]]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[net_span $net] >= 40} { dict set long_nets [$net getName] 1 }
    }
}
puts "long and late nets on M6 and M7: [dict size $long_nets]"
if {[dict size $long_nets]} {
    set_net_routing -layers M6-M7 [get_nets [dict keys $long_nets]]
}
