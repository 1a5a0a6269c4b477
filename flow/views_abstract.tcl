# Abstract and netlists of the final layout

source [file dirname [info script]]/load.tcl

read_db $results/12_finish.odb
source [file dirname [info script]]/kit_rules.tcl

set views $::env(FLOW_VIEWS)
file mkdir $views
set dbu [$block getDbUnitsPerMicron]

# Netlists
# Fill, taps and decaps are the masters without a signal pin. The netlist with them
# also carries the supply connections, which are all that those cells have.
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_masters} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical_masters [$master getName]
    }
}
puts "views: [llength $physical_masters] physical-only masters: [lsort $physical_masters]"
write_verilog -remove_cells $physical_masters $views/haarlem_alf.v
write_verilog -include_pwr_gnd $views/haarlem_alf_physical.v

# Supply pin layers
# The supply pins are the M9 straps. That layer gets no obstruction, so it must hold
# nothing but the pins.
set supply_layers {}
set supply_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name ni $supply_layers} {
                lappend supply_layers $layer_name
            }
            lappend supply_boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach layer_name $supply_layers {
    if {$layer_name in $rules(signal_layers)} {
        flow_fail "supply pins on $layer_name, which also carries signals"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni $supply_layers} continue
            set layer_name [[$wire getTechLayer] getName]
            set covered 0
            foreach pin $supply_boxes {
                lassign $pin pin_layer x0 y0 x1 y1
                if {$pin_layer eq $layer_name && [$wire xMin] >= $x0 && [$wire yMin] >= $y0
                    && [$wire xMax] <= $x1 && [$wire yMax] <= $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                flow_fail "[$net getName] has a $layer_name shape outside its pins"
            }
        }
    }
}
puts "views: supply pins on $supply_layers"

# Abstract
# The writer covers every occupied layer with one obstruction over the die. On the
# reserved layers that obstruction is replaced by strips between the reserved tracks,
# each track keeping its wire width and the layer's spacing free on both sides. The
# strips are marked with the minimum width, because the wide-metal spacing would
# otherwise close the track again.
write_abstract_lef -bloat_occupied_layers $views/haarlem_alf_bloated.lef
set channel [open $views/haarlem_alf_bloated.lef]
set text [read $channel]
close $channel
file delete $views/haarlem_alf_bloated.lef

set die [$block getDieArea]
set x_origin [$die xMin]
set y_origin [$die yMin]
proc lef_number {value} {
    global dbu
    string trimright [string trimright [format %.4f [expr {double($value) / $dbu}]] 0] .
}

set strips {}
foreach layer_name $rules(reserved_layers) {
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    set reach [expr {$width / 2 + [$layer getSpacing]}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set low [expr {$horizontal ? [$die yMin] : [$die xMin]}]
    set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
    set edges {}
    foreach position [reserved_tracks $layer_name] {
        lappend edges [expr {$position - $reach}] [expr {$position + $reach}]
    }
    set lines [list "    LAYER $layer_name DESIGNRULEWIDTH [lef_number $width] ;"]
    foreach {start end} [list $low {*}$edges $high] {
        set start [expr {max($start, $low)}]
        set end [expr {min($end, $high)}]
        if {$end <= $start} continue
        if {$horizontal} {
            set box [list [$die xMin] $start [$die xMax] $end]
        } else {
            set box [list $start [$die yMin] $end [$die yMax]]
        }
        lassign $box x0 y0 x1 y1
        lappend lines "     RECT  [lef_number [expr {$x0 - $x_origin}]] [lef_number [expr {$y0 - $y_origin}]]\
            [lef_number [expr {$x1 - $x_origin}]] [lef_number [expr {$y1 - $y_origin}]] ;"
    }
    dict set strips $layer_name [join $lines \n]
    puts "views: $layer_name obstruction in [expr {[llength $lines] - 1}] strips around\
        [llength [reserved_tracks $layer_name]] reserved tracks"
}

if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
    flow_fail "abstract: no OBS section written"
    flow_stop_on_failure views_abstract
}
set obstruction {}
set replaced {}
set layer_name ""
foreach line [split [string range $text {*}$body] \n] {
    if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer_name]} {
        if {[dict exists $strips $layer_name]} {
            lappend obstruction [dict get $strips $layer_name]
            lappend replaced $layer_name
        } elseif {$layer_name ni $supply_layers} {
            lappend obstruction $line
        }
    } elseif {[regexp {^\s+RECT } $line] && $layer_name ne ""} {
        if {![dict exists $strips $layer_name] && $layer_name ni $supply_layers} {
            lappend obstruction $line
        }
    } else {
        flow_fail "abstract: unread OBS line: $line"
    }
}
foreach layer_name [dict keys $strips] {
    if {$layer_name ni $replaced} {
        flow_fail "abstract: the writer left no obstruction on $layer_name"
    }
}
set text [string replace $text {*}$body [join $obstruction \n]]
set channel [open $views/haarlem_alf.lef w]
puts $channel "# Abstract written by flow/views_abstract.tcl, with the reserved tracks on\
    $rules(reserved_layers) left free and no obstruction on the supply pin layer $supply_layers"
puts -nonewline $channel $text
close $channel

flow_finish views_abstract
