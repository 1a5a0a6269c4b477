# Hold endpoints and hold buffers by class, at FF

set flow_corners fast
source [file dirname [info script]]/../flow/load.tcl

set database $::env(HOLD_DATABASE)
set output $::env(HOLD_REPORT)
read_db $database
source [file dirname [info script]]/../flow/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is timed on its extraction, a placed one on placement estimates.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Clock path of a register, as the drivers from its clock pin back to the port
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            lappend path [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        lappend path [$driver getName]
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set next [$driver findITerm $input]
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return $path
}

proc clock_pin {inst} {
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Launching cell of a data pin, behind any hold buffers, and the hold buffers passed
proc launch_of {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port $buffers]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $buffers]
        }
        if {![is_hold_buffer $driver]} {
            return [list $driver $buffers]
        }
        lappend buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    return [list "" $buffers]
}

# Class of a scan hop, by the clock branches of the two flops
proc scan_class {launch capture} {
    if {$launch eq "port" || $launch eq ""} {
        return "scan SI from a port or chain head"
    }
    set master [[$launch getMaster] getName]
    if {[string match DLL* $master]} {
        return "scan SI behind a lockup latch"
    }
    if {![string match SDF* $master]} {
        set launch [lindex [launch_of [$launch findITerm A]] 0]
        if {$launch eq "port" || $launch eq "" || ![string match SDF* [[$launch getMaster] getName]]} {
            return "scan SI from a port or chain head"
        }
    }
    set from [clock_path [clock_pin $launch]]
    set to [clock_path [clock_pin $capture]]
    if {[lindex $from end] ne [lindex $to end]} {
        return "scan SI across clock domains"
    }
    if {[lindex $from 0] eq [lindex $to 0]} {
        return "scan SI within one leaf"
    }
    set from_gates [lsearch -all -inline -glob $from *icg*]
    set to_gates [lsearch -all -inline -glob $to *icg*]
    if {$from_gates ne $to_gates} {
        return "scan SI across clock-gate branches"
    }
    return "scan SI across leaf buffers"
}

# Endpoints
set endpoints {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind sram
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        set kind flop
    } elseif {[string match DLL* $name] || [string match DHL* $name]} {
        set kind latch
    } elseif {[string match ICG* $name]} {
        set kind gate
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK clk}} continue
        switch -- $kind {
            sram { set class "SRAM input" }
            gate { set class "clock-gate enable" }
            latch { set class "lockup latch input" }
            flop {
                if {$pin eq "SI"} {
                    set class [scan_class [lindex [launch_of $iterm] 0] $inst]
                } elseif {$pin eq "SE"} {
                    set class "scan enable"
                } else {
                    set class "functional register input"
                }
            }
        }
        lappend endpoints [list $class [$inst getName]/$pin $iterm]
    }
}

# Slack and hold buffers by class
set bins {-60 -40 -30 -20 -10 0 10 20}
set classes {}
set buffers_of {}
set seen {}
foreach entry $endpoints {
    lassign $entry class name iterm
    set slack [get_property [get_pins $name] slack_min]
    if {$slack eq "INF" || $slack eq ""} continue
    dict lappend classes $class $slack
    foreach buffer [lindex [launch_of $iterm] 1] {
        if {[dict exists $seen $buffer]} continue
        dict set seen $buffer 1
        dict incr buffers_of $class
    }
}
foreach port [get_ports -filter "direction == output"] {
    set slack [get_property $port slack_min]
    if {$slack eq "INF" || $slack eq ""} continue
    dict lappend classes "output port" $slack
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach buffer [lindex [launch_of [[$iterm getInst] findITerm A]] 1] {
                if {[dict exists $seen $buffer]} continue
                dict set seen $buffer 1
                dict incr buffers_of "output port"
            }
        }
    }
}

set hold_buffers 0
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
        incr hold_buffers
    }
}

# Report
set channel [open $output w]
puts $channel "hold_classes: $database at FF, hold slack in ps by endpoint class"
set header [format "%-36s %7s %7s %7s" class endpoints worst buffers]
foreach bin $bins {
    append header [format " %5s" "<$bin"]
}
append header [format " %5s" ">=[lindex $bins end]"]
puts $channel $header
foreach class [lsort [dict keys $classes]] {
    set slacks [dict get $classes $class]
    set counts {}
    foreach bin $bins {
        lappend counts 0
    }
    lappend counts 0
    foreach slack $slacks {
        set index [llength $bins]
        for {set i 0} {$i < [llength $bins]} {incr i} {
            if {$slack < [lindex $bins $i]} {
                set index $i
                break
            }
        }
        lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    set line [format "%-36s %7d %7.1f %7d" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
        [expr {[dict exists $buffers_of $class] ? [dict get $buffers_of $class] : 0}]]
    foreach count $counts {
        append line [format " %5d" $count]
    }
    puts $channel $line
}
puts $channel "hold buffers in the database: $hold_buffers, of them traced to an endpoint: [dict size $seen]"
close $channel
puts [exec cat $output]
