# synthesized netlist
# The netlist is flat, one pin a line, and only macro pins take buses.
proc read_netlist {path} {
    global netlist_master netlist_pins netlist_driver netlist_port
    set file [open $path]
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);$} $line -> direction high low name]} {
            if {$high eq ""} {
                set netlist_port($name) $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} { set netlist_port($name\[$bit\]) $direction }
            }
        } elseif {[regexp {^  (\S+) \\?(\S+) +\($} $line -> master cell]} {
            set netlist_master($cell) $master
            set netlist_pins($cell) {}
        } elseif {$cell ne "" && [regexp {^    \.(\w+)\((.*?)\),?$} $line -> pin value]} {
            if {[string index $value 0] eq "\{"} {
                set bits [lreverse [split [string map {" " ""} [string trim $value "{} "]] ,]]
                for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                    lappend netlist_pins($cell) "$pin\[$bit\]" [lindex $bits $bit]
                }
            } else {
                lappend netlist_pins($cell) $pin $value
            }
        } elseif {$line eq "  );"} {
            set cell ""
        }
    }
    close $file
    foreach cell [array names netlist_master] {
        foreach {pin net} $netlist_pins($cell) {
            if {[pin_direction $netlist_master($cell) $pin] eq "OUTPUT"} { set netlist_driver($net) [list $cell $pin] }
        }
    }
}
proc pin_direction {master_name pin} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "library has no $master_name" }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "$master_name has no pin $pin" }
    return [$mterm getIoType]
}
proc is_register {master_name} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]
}
proc database_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# places and drivers
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { return [list $x $y] }
    }
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# clock port of a tree net, traced back through buffers
proc tree_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_inst $net]
        if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# room for new and changed cells
# Runs of adjacent fill cells form gaps. Each cell takes the nearest gap with
# room left and goes to its free end, and the fill of a taken gap goes, so a
# cluster of new cells spreads over the gaps around it. Every other cell is
# locked while the legalizer runs, so only the new and changed cells move.
proc fill_gaps {} {
    global block gap_bucket gap_fill gap_free gap_next gap_start gap_row row_height
    array unset gap_bucket
    array unset gap_start
    array unset gap_fill
    array unset gap_free
    array unset gap_next
    array unset gap_row
    array set row_fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        lappend row_fill([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    }
    global tile_free tile_share
    array unset tile_free
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} continue
        set box [$inst getBBox]
        set tile [expr {[$box xMin] / 10000}],[expr {[$box yMin] / 10000}]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            set tile_free($tile) [expr {[info exists tile_free($tile)] ? $tile_free($tile) + [$box getDX] : [$box getDX]}]
        }
    }
    foreach tile [array names tile_free] {
        set tile_free($tile) [expr {$tile_share * $tile_free($tile)}]
    }
    set gap 0
    foreach y [array names row_fill] {
        set end -1
        foreach fill [lsort -integer -index 0 $row_fill($y)] {
            lassign $fill x_low x_high inst
            if {$x_low != $end} {
                incr gap
                set gap_next($gap) $x_low
                set gap_start($gap) $x_low
                set gap_row($gap) [list $y [$inst getOrient]]
                set gap_free($gap) 0
                lappend gap_bucket([expr {$x_low / 2000}],[expr {$y / $row_height}]) $gap
            }
            lappend gap_fill($gap) $inst
            incr gap_free($gap) [expr {$x_high - $x_low}]
            set end $x_high
        }
    }
}
proc take_gaps {instances} {
    global gap_bucket gap_fill gap_free gap_next gap_start gap_row row_height gap_share tile_free
    fill_gaps
    set taken {}
    foreach inst $instances {
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set width [[$inst getMaster] getWidth]
        set best ""
        for {set reach 2} {$reach <= 256 && $best eq ""} {set reach [expr {$reach * 2}]} {
            for {set column [expr {$x / 2000 - $reach}]} {$column <= $x / 2000 + $reach} {incr column} {
                for {set row [expr {$y / $row_height - $reach}]} {$row <= $y / $row_height + $reach} {incr row} {
                    if {![info exists gap_bucket($column,$row)]} continue
                    foreach gap $gap_bucket($column,$row) {
                        if {$tile_free([expr {$gap_next($gap) / 10000}],[expr {[lindex $gap_row($gap) 0] / 10000}]) < $width} continue
                        if {$gap_free($gap) - $width < $gap_share * ($gap_free($gap) + $gap_next($gap) - $gap_start($gap))} continue
                        set cost [expr {abs($gap_next($gap) + $width / 2 - $x) + abs([lindex $gap_row($gap) 0] - $y)}]
                        if {$best eq "" || $cost < $best_cost} {
                            set best $gap
                            set best_cost $cost
                        }
                    }
                }
            }
        }
        if {$best eq ""} { error "no gap for [$inst getName]" }
        lassign $gap_row($best) gap_y orient
        $inst setOrient $orient
        $inst setLocation $gap_next($best) $gap_y
        set tile [expr {$gap_next($best) / 10000}],[expr {$gap_y / 10000}]
        set tile_free($tile) [expr {$tile_free($tile) - $width}]
        incr gap_next($best) $width
        incr gap_free($best) [expr {-$width}]
        dict set taken $best 1
    }
    set removed 0
    foreach gap [dict keys $taken] {
        foreach fill $gap_fill($gap) {
            odb::dbInst_destroy $fill
            incr removed
        }
    }
    return $removed
}
proc legalize {movable} {
    global block
    set moving {}
    foreach inst $movable { dict set moving [$inst getName] 1 }
    set fill_removed [take_gaps $movable]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "legalized [llength $movable] cells, $fill_removed fill cells removed"
}

# nets under new cells
# Old wires on M1 and M2 over a gap that a new or moved cell took would block
# its pins, so every signal net with such a shape over the cell, widened by a
# track, is routed again. Clock nets keep their wires, so that the tree's
# latencies stay as released.
proc nets_under {insts} {
    global block microns
    set bucket_size [expr {5 * $microns}]
    set margin 0
    foreach layer [[$block getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
            set margin [expr {max($margin, [$layer getPitch])}]
        }
    }
    array set footprints {}
    foreach inst $insts {
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lassign $area x_low y_low x_high y_high
        for {set column [expr {$x_low / $bucket_size}]} {$column <= $x_high / $bucket_size} {incr column} {
            for {set row [expr {$y_low / $bucket_size}]} {$row <= $y_high / $bucket_size} {incr row} {
                lappend footprints($column,$row) $area
            }
        }
    }
    set found {}
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        set near 0
        for {set column [expr {[$box xMin] / $bucket_size}]} {!$near && $column <= [$box xMax] / $bucket_size} {incr column} {
            for {set row [expr {[$box yMin] / $bucket_size}]} {!$near && $row <= [$box yMax] / $bucket_size} {incr row} {
                if {[info exists footprints($column,$row)]} { set near 1 }
            }
        }
        if {!$near} continue
        $walker begin $wire
        set hit 0
        while {!$hit && [$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level > 2} continue
            set x_low [$shape xMin]
            set y_low [$shape yMin]
            set x_high [$shape xMax]
            set y_high [$shape yMax]
            for {set column [expr {$x_low / $bucket_size}]} {!$hit && $column <= $x_high / $bucket_size} {incr column} {
                for {set row [expr {$y_low / $bucket_size}]} {!$hit && $row <= $y_high / $bucket_size} {incr row} {
                    if {![info exists footprints($column,$row)]} continue
                    foreach area $footprints($column,$row) {
                        lassign $area area_x_low area_y_low area_x_high area_y_high
                        if {$x_low < $area_x_high && $x_high > $area_x_low && $y_low < $area_y_high && $y_high > $area_y_low} {
                            set hit 1
                            break
                        }
                    }
                }
            }
        }
        if {$hit} { lappend found [$net getName] }
    }
    return $found
}

# A net that lost or gained a pin loses its wires and is routed again. The
# router may stop on a pin without access (DRT-1231) on nets that were not
# touched; their wires go too and the route is run again.
set rerouted {}
proc destroy_wires {names} {
    global block rerouted
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
proc route_touched {names stage} {
    global eco
    set ::drc_report $eco/reports/${stage}_drc.rpt
    puts "$stage: wires of [destroy_wires $names] nets destroyed, [llength $names] nets touched"
    global_route -end_incremental -congestion_report_file $eco/reports/${stage}_congestion.rpt
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
                -output_drc $eco/reports/${stage}_drc.rpt -verbose 1} message]} break
        if {![string match *DRT-1231* $message] || $attempt == 3} { error $message }
        set stuck {}
        foreach word [regexp -all -inline {\S+} $message] {
            set inst [[ord::get_db_block] findInst [string trim $word ".,;:'\""]]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend stuck [[$iterm getNet] getName] }
            }
        }
        puts "$stage: DRT-1231, wires of [destroy_wires $stuck] more nets destroyed"
        global_route -start_incremental
        global_route -end_incremental
    }
}

# Extraction drops the router's patches from the database, so every
# database is written before its extraction.
proc extract {stage {sdc constraints/machias_func.sdc}} {
    global eco platform
    write_db $eco/$stage.odb
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco/$stage.spef
    read_spef $eco/$stage.spef
    read_sdc $sdc
}

# state of the cells
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    return $nets
}
# cells before a change, with the nets on their pins
proc cell_snapshot {} {
    set state [cell_state]
    set nets {}
    dict for {name cell} $state {
        dict set nets $name [signal_nets [[ord::get_db_block] findInst $name]]
    }
    return [list $state $nets]
}

# The cells that a change added, sized or moved are legalized, the nets on
# their pins and on those of removed cells are routed again, and the layout
# is extracted.
proc settle_changes {snapshot stage {sdc constraints/machias_func.sdc}} {
    lassign $snapshot before nets_before
    set block [ord::get_db_block]
    set changed {}
    set touched {}
    set after [cell_state]
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            set inst [$block findInst $name]
            lappend changed $inst
            foreach net [signal_nets $inst] { dict set touched $net 1 }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [dict get $nets_before $name] { dict set touched $net 1 }
        }
    }
    if {[llength $changed] > 0} { legalize $changed }
    foreach inst $changed {
        foreach net [signal_nets $inst] { dict set touched $net 1 }
    }
    route_touched [lsort -unique [concat [dict keys $touched] [nets_under $changed]]] $stage
    extract $stage $sdc
}
proc limits_failing {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}
proc worst_short {} {
    return [expr {min([worst_slack -max], [worst_slack -min])}]
}

# drivers of the nets that break a slew or load limit, one size up
set drive_ladders {
    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc upsize_limit_drivers {} {
    global drive_ladders
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        foreach driver $pin { dict set drivers [get_property [get_property $driver instance] full_name] 1 }
    }
    foreach name [dict keys $drivers] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\S+)$} $master -> size flavour]} continue
        foreach ladder $drive_ladders {
            set step [lsearch $ladder $size]
            if {$step < 0 || $step == [llength $ladder] - 1} continue
            set bigger [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]$flavour]
            if {$bigger ne "NULL"} {
                $inst swapMaster $bigger
                puts "limits: $name from $master to [$bigger getName]"
            }
        }
    }
}
