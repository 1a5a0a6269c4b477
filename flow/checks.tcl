# Stage checks that end a run with an error

set flow_failures {}

proc flow_fail {message} {
    global flow_failures
    puts "FLOW-FAIL: $message"
    lappend flow_failures $message
}

# Ends the stage with a non-zero exit once all its checks have printed.
proc flow_stop_on_failure {stage} {
    global flow_failures
    if {[llength $flow_failures] > 0} {
        puts "FLOW-FAIL: $stage stopped on [llength $flow_failures] failed checks"
        exit 1
    }
}

proc flow_finish {stage} {
    flow_stop_on_failure $stage
    puts "FLOW-PASS: $stage"
}

# Constraints
# Every object query written in the SDC must find something. The queries are wrapped
# while the file is read, because the timer only warns about an empty match and goes on.
# Queries inside procedures (procedures that search the netlist) may come back empty.
set flow_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc flow_query {command args} {
    set found [uplevel 1 [list ::flow_original_$command {*}$args]]
    set depth [info level]
    set written [expr {$depth == 1 || [string match *source* [lindex [info level [expr {$depth - 1}]] 0]]
                       || [string match *read_sdc* [lindex [info level [expr {$depth - 1}]] 0]]}]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0 && $written} {
        flow_fail "constraint matches nothing: $command $args"
    }
    return $found
}

proc read_flow_sdc {file} {
    global flow_queries
    foreach command $flow_queries {
        rename ::$command ::flow_original_$command
        interp alias {} ::$command {} flow_query $command
    }
    set status [catch {read_sdc $file} message]
    foreach command $flow_queries {
        interp alias {} ::$command {}
        rename ::flow_original_$command ::$command
    }
    if {$status} {
        flow_fail "constraints not read: $message"
    }
}

# The timer lists a register input that only a set_max_delay from an unclocked port
# reaches (the reset synchronizers) as unconstrained, so such a pin passes when it has a
# finite slack. Before the stitch, scan inputs are open and may be let through by name.
# Every other line of the report fails.
proc check_constraints {report {open_scan_pin ""}} {
    set open_scan_inputs 0
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set section ""
    foreach line $lines {
        if {[regexp {^Warning: There (?:are|is) \d+ unconstrained endpoints?\.$} $line]} {
            set section unconstrained
        } elseif {[regexp {^Warning:} $line]} {
            set section other
            flow_fail "constraints: $line"
        } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            set port [[ord::get_db_block] findBTerm $name]
            if {$pin eq "" && $port ne "NULL" && [$port getIoType] eq "INPUT"
                && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
                puts "constraints: input $name drives nothing"
            } elseif {$open_scan_pin ne "" && [string match */$open_scan_pin $name] && $pin ne ""
                && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
                incr open_scan_inputs
            } elseif {$pin eq "" || [get_property $pin slack_max] > 1e29} {
                flow_fail "unconstrained endpoint $name"
            } else {
                puts "constraints: $name is timed by a path delay only"
            }
        } elseif {$section eq "other" && [regexp {^\s+\S} $line]} {
            puts "constraints: $line"
        } elseif {[string trim $line] ne ""} {
            flow_fail "constraints: unread line in $report: $line"
        }
    }
    if {$open_scan_inputs > 0} {
        puts "constraints: $open_scan_inputs open scan inputs are left to the stitch"
    }
}

# Macros
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] == 0} {
        flow_fail "no macro found"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} {
            flow_fail "macro $name is $status, not fixed"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            flow_fail "macro $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name leaves the core"
        }
        set symmetry [list R0 R180]
        set master [$inst getMaster]
        if {[$master getSymmetryX]} { lappend symmetry MX }
        if {[$master getSymmetryY]} { lappend symmetry MY }
        if {[$master getSymmetryR90]} { lappend symmetry R90 R270 MXR90 MYR90 }
        if {!([$master getSymmetryX] && [$master getSymmetryY])} {
            set symmetry [lsearch -all -inline -not -exact $symmetry R180]
        }
        if {[$inst getOrient] ni $symmetry} {
            flow_fail "macro $name has orientation [$inst getOrient], which its LEF does not allow"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                flow_fail "macro $name overlaps [$other getName]"
            }
        }
    }
}

# Supplies
# Before legalization the cells stand off the rows, so only their supply nets are checked
# then, without the grid.
proc check_supplies {{grid 1}} {
    global kit
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open > 10} {
        flow_fail "[expr {$open - 10}] more supply pins are unconnected"
    }
    foreach name [list $kit(power_net) $kit(ground_net)] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            flow_fail "supply net $name is missing"
            continue
        }
        if {[llength [$net getBTerms]] == 0} {
            flow_fail "supply net $name has no block pin"
        }
        if {$grid && [catch {check_power_grid -net $name} message]} {
            flow_fail "supply net $name does not reach every cell: $message"
        }
    }
}

# Reserved tracks
# A shape on a reserved layer must keep the layer's spacing, for its own width, from the
# chip wire of minimum width that will run on each reserved track.
proc check_reserved_tracks {what} {
    global rules
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lassign [$sbox getViaXY] x y
                    foreach box [$via getBoxes] {
                        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] "[$net getName] via"]
                    }
                } else {
                    lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] "[$net getName] strap"]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"]
            }
        }
    }
    foreach layer_name $rules(reserved_layers) {
        set layer [$tech findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set tracks [lsort -integer [reserved_tracks $layer_name]]
        set first [lindex $tracks 0]
        set period [expr {[lindex $tracks 1] - $first}]
        set last [lindex $tracks end]
        set conflicts 0
        foreach shape $shapes {
            lassign $shape name x0 y0 x1 y1 owner
            if {$name ne $layer_name} continue
            lassign [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}] low high
            set spacing [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}]]
            set reach [expr {$half + $spacing}]
            set start [expr {max(0, ($low - $reach - $first) / $period)}]
            for {set track [expr {$first + $start * $period}]} {$track <= $last && $track - $reach < $high} {incr track $period} {
                if {$track + $reach > $low} {
                    incr conflicts
                    if {$conflicts <= 5} {
                        set dbu [expr {double([$tech getDbUnitsPerMicron])}]
                        flow_fail "$what: $owner on $layer_name at ([expr {$x0 / $dbu}] [expr {$y0 / $dbu}]) is too near reserved track [expr {$track / $dbu}]"
                    }
                    break
                }
            }
        }
        if {$conflicts > 5} {
            flow_fail "$what: [expr {$conflicts - 5}] more shapes on $layer_name are too near a reserved track"
        }
        puts "$what: $conflicts shapes too near reserved tracks on $layer_name"
    }
}

# Clock networks
# Each clock is traced from its port through buffers, inverters and clock gates. A net
# that drives the clock pin of a register, a clock gate or an SRAM is a leaf, every other
# net of the tree is a trunk. Returns a list of {net clock kind gated}.
proc clock_nets {} {
    global cts
    set block [ord::get_db_block]
    set found {}
    foreach clock $cts(clocks) {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            flow_fail "clock port $clock has no net"
            continue
        }
        set pending [list [list [$port getNet] 0]]
        set seen {}
        while {[llength $pending] > 0} {
            lassign [lindex $pending 0] net gated
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [list [$output getNet] $gated]
                        }
                    }
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set leaf 1
                    if {[string match ICG* $master]} {
                        set output [$inst findITerm GCLK]
                        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                            lappend pending [list [$output getNet] 1]
                        }
                    }
                }
            }
            lappend found [list $net $clock [expr {$leaf ? "leaf" : "trunk"}] $gated]
        }
    }
    return $found
}

# Clock cells
# Tree buffers and registers are LVT, and every clock gate is a single ICGx1 whose SE
# comes from the scan enable port through buffers, delay cells and pairs of inverters.
proc check_clock_cells {} {
    global scan
    set block [ord::get_db_block]
    set wrong_vt 0
    foreach entry [clock_nets] {
        set net [lindex $entry 0]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master] && ![string match *_L $master]} {
                incr wrong_vt
                if {$wrong_vt <= 5} {
                    flow_fail "clock cell [[$iterm getInst] getName] is $master, not LVT"
                }
            }
        }
    }
    set gates 0
    set fast_registers 0
    set enable [[$block findBTerm $scan(enable_port)] getNet]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] && ![string match *_L $master]} {
            incr fast_registers
            if {$fast_registers <= 5} {
                flow_fail "register [$inst getName] is $master, not LVT"
            }
        }
        if {![string match ICG* $master]} continue
        incr gates
        if {$master ne "ICGx1_ASAP7_75t_L"} {
            flow_fail "clock gate [$inst getName] is $master"
        }
        set net [[$inst findITerm $scan(enable_pin)] getNet]
        set inversions 0
        for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne $enable} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
                set net NULL
                break
            }
            if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
                incr inversions
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net ne $enable || $inversions % 2 != 0} {
            flow_fail "clock gate [$inst getName] has SE off the scan enable tree"
        }
    }
    puts "clock cells: $gates clock gates, $wrong_vt tree cells and $fast_registers registers off LVT"
}

# Threshold mix
proc report_vt_mix {what} {
    global rules
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / max(1, $cells)}]
    puts [format "%s: %d of %d cells SLVT (%.1f%%)" $what $slvt $cells $share]
    if {$share > $rules(slvt_share_max)} {
        flow_fail [format "SLVT share %.1f%% is over %.0f%%" $share $rules(slvt_share_max)]
    }
    return $share
}

# Timing summary
# Setup and hold by corner, with the cell count and area, printed and kept as
# STAGE_summary.txt among the reports.
proc report_timing_summary {stage} {
    global reports
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set lines {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend lines [format "%-6s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f hold_tns_ps %10.1f" $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    lappend lines [format "cells %d cell_area_um2 %.1f" $cells $area]
    set channel [open $reports/${stage}_summary.txt w]
    foreach line $lines {
        puts "$stage: $line"
        puts $channel $line
    }
    close $channel
}

# Routed wire segments of a net, each as {layer x0 y0 x1 y1}, vias left out
proc wire_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[$shape isVia]} continue
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return $segments
}

# Routed design
# The router's own markers, signal wires on the signal layers only, clock leaves below the
# trunk layers and nothing near a reserved track.
proc check_routed_design {stage drc_report} {
    global rules
    set markers 0
    if {![file exists $drc_report]} {
        flow_fail "$stage: no router report $drc_report"
    } else {
        set channel [open $drc_report]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*violation type:} $line]} {
                incr markers
            }
        }
        close $channel
    }
    puts "$stage: $markers router violations"
    if {$markers > 0} {
        flow_fail "$stage: $markers router violations in $drc_report"
    }

    set block [ord::get_db_block]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 5} {
                flow_fail "$stage: net [$net getName] has no wire"
            }
        }
    }
    if {$unrouted > 5} {
        flow_fail "$stage: [expr {$unrouted - 5}] more nets have no wire"
    }

    set leaf_faults 0
    set trunk_length {}
    set trunk_upper {}
    foreach entry [clock_nets] {
        lassign $entry net clock kind
        foreach segment [wire_segments $net] {
            lassign $segment layer x0 y0 x1 y1
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
            if {$kind eq "leaf" && $layer in $rules(trunk_layers)} {
                incr leaf_faults
                if {$leaf_faults <= 5} {
                    flow_fail "$stage: clock leaf [$net getName] has wire on $layer"
                }
            }
            if {$kind eq "trunk"} {
                dict incr trunk_length $clock $length
                dict incr trunk_upper $clock [expr {$layer in $rules(trunk_layers) ? $length : 0}]
            }
        }
    }
    if {$leaf_faults > 5} {
        flow_fail "$stage: [expr {$leaf_faults - 5}] more clock leaf wires on $rules(trunk_layers)"
    }
    puts "$stage: $leaf_faults clock leaf wires on $rules(trunk_layers)"
    dict for {clock length} $trunk_length {
        set share [expr {[dict get $trunk_upper $clock] / double(max(1, $length))}]
        puts [format "%s: %.1f%% of the %s trunk wire on %s" $stage [expr {100 * $share}] $clock $rules(trunk_layers)]
        if {$share < $rules(trunk_share_min)} {
            flow_fail [format "%s: %s trunks have %.1f%% of their wire on %s, under %.0f%%" $stage $clock \
                [expr {100 * $share}] $rules(trunk_layers) [expr {100 * $rules(trunk_share_min)}]]
        }
    }

    check_reserved_tracks $stage
    check_wire_layers $stage
}

# Signal wire layers and reserved tracks on routed nets
proc check_wire_layers {stage} {
    global rules
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set layer_faults 0
    set near 0
    set reserved {}
    foreach layer_name $rules(reserved_layers) {
        set tracks [lsort -integer [reserved_tracks $layer_name]]
        dict set reserved $layer_name [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}] [lindex $tracks end]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach segment [wire_segments $net] {
            lassign $segment layer_name x0 y0 x1 y1
            if {$layer_name ni $rules(signal_layers)} {
                incr layer_faults
                if {$layer_faults <= 5} {
                    flow_fail "$stage: net [$net getName] has wire on $layer_name"
                }
            }
            if {![dict exists $reserved $layer_name]} continue
            lassign [dict get $reserved $layer_name] first period last
            set layer [$tech findLayer $layer_name]
            set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            lassign [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}] low high
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing $width]}]
            set start [expr {max(0, ($low - $reach - $first) / $period)}]
            for {set track [expr {$first + $start * $period}]} {$track <= $last && $track - $reach < $high} {incr track $period} {
                if {$track + $reach > $low} {
                    incr near
                    if {$near <= 5} {
                        flow_fail [format "%s: net %s on %s at (%.3f %.3f) is too near reserved track %.3f" $stage \
                            [$net getName] $layer_name [expr {$x0 / double($dbu)}] \
                            [expr {$y0 / double($dbu)}] [expr {$track / double($dbu)}]]
                    }
                    break
                }
            }
        }
    }
    if {$layer_faults > 5} {
        flow_fail "$stage: [expr {$layer_faults - 5}] more signal wires above $rules(route_top)"
    }
    if {$near > 5} {
        flow_fail "$stage: [expr {$near - 5}] more signal wires too near reserved tracks"
    }
    puts "$stage: $layer_faults signal wires off the signal layers, $near too near reserved tracks"
}
