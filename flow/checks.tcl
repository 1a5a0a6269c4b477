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
# Queries inside procedures (helpers that search the netlist) may come back empty.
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
            if {$open_scan_pin ne "" && [string match */$open_scan_pin $name] && $pin ne ""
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
