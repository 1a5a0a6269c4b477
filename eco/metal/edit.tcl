# Release 1.4: the edit list on release 1.3's final layout, timed on its extraction

set flow_corners {slow fast}
source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/../../base/trial/names.tcl

read_def $::env(METAL_BASE_DEF)
source [file dirname [info script]]/../../flow/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
    read_spef -corner $corner $::env(METAL_BASE_FINAL)/haarlem_alf_$corner.spef
}

set block [ord::get_db_block]
set out $::env(METAL_OUT)
file mkdir $out
set cells_before [llength [$block getInsts]]

# Wires before the edits
# Each net's pins are noted, so that nets which only gain pins can keep their wire.
proc pin_set {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

set before {}
set made {}
set edits {}

proc edit_pin {inst_name pin_name net_name} {
    global block before made edits
    set iterm [trial_iterm $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {![dict exists $before [$old getName]]} {
            dict set before [$old getName] [pin_set $old]
        }
        $iterm disconnect
    }
    set net [$block findNet [layout_name $net_name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [layout_name $net_name]]
        $net setSigType SIGNAL
        dict set made [$net getName] 1
    } elseif {![dict exists $before [$net getName]] && ![dict exists $made [$net getName]]} {
        dict set before [$net getName] [pin_set $net]
    }
    $iterm connect $net
    lappend edits "connect $inst_name $pin_name $net_name"
}

set channel [open $::env(METAL_EDITS)]
set lines [split [read $channel] \n]
close $channel
set kept {}
foreach line $lines {
    set body [string trim [lindex [split $line #] 0]]
    if {$body eq ""} {
        lappend kept $line
        continue
    }
    set words [regexp -all -inline {\S+} $body]
    if {[lindex $words 0] ne "connect" || [llength $words] != 4} {
        error "edit list: cannot read '$line'"
    }
    edit_pin {*}[lrange $words 1 end]
    lappend kept $line
}
puts "edit: [llength $edits] connections, [dict size $made] new nets, [dict size $before] existing nets touched"

# Hold at the touched pins
# Every input pin that an edit connected is timed at FF for hold and SS for setup. A pin
# under the margin gets the nearest free HB2xp67 of the spare groups in front of it, one
# at a time.
set hold_margin $route(hold_margin)

proc worst {pin delay corner} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set delay_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_hold_\d+$} [$inst getName]]} {
        lappend delay_cells $inst
    }
}

set inputs {}
foreach entry $edits {
    lassign $entry - inst_name pin_name net_name
    set iterm [trial_iterm $inst_name $pin_name]
    if {[$iterm isInputSignal] && $pin_name ni {SE}} {
        lappend inputs [list $inst_name $pin_name]
    }
}
# The bit's chain neighbour and the flop's own scan input see a changed net too.
set flop_pin ""
foreach entry $edits {
    lassign $entry - inst_name pin_name
    if {$pin_name eq "D" && [string match spare_g*_flop_* $inst_name]} {
        set flop [trial_inst $inst_name]
        lappend inputs [list $inst_name SI]
        foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs [list [plain_name [[$iterm getInst] getName]] SI]
            }
        }
    }
}

set report [open $out/edit_timing.rpt w]
puts $report [format "%-52s %10s %10s %s" pin setup_ss hold_ff delay_cells]
set count 0
foreach entry [lsort -unique $inputs] {
    lassign $entry inst_name pin_name
    set iterm [trial_iterm $inst_name $pin_name]
    set pin [$iterm getName]
    set added {}
    while {[worst $pin min fast] < $hold_margin} {
        set here [centre [$iterm getInst]]
        set best ""
        foreach cell $delay_cells {
            set tie [[$cell findITerm A] getNet]
            if {$tie eq "NULL" || ![regexp {^spare_g\d+_(lo|hi)$} [$tie getName]]} continue
            set spot [centre $cell]
            set distance [expr {abs([lindex $spot 0] - [lindex $here 0]) + abs([lindex $spot 1] - [lindex $here 1])}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $cell $distance]
            }
        }
        if {$best eq "" || [llength $added] == 4} {
            error "edit: hold at $inst_name/$pin_name stays under $hold_margin ps"
        }
        set cell [lindex $best 0]
        set source [plain_name [[$iterm getNet] getName]]
        set name eco14_hold_[incr count]
        edit_pin [plain_name [$cell getName]] A $source
        edit_pin [plain_name [$cell getName]] Y $name
        edit_pin $inst_name $pin_name $name
        lappend kept "connect [plain_name [$cell getName]] A $source  # hold delay in front of $inst_name/$pin_name"
        lappend kept "connect [plain_name [$cell getName]] Y $name  # hold delay output"
        lappend kept "connect $inst_name $pin_name $name  # $inst_name/$pin_name through the delay"
        lappend added [plain_name [$cell getName]]
    }
    puts $report [format "%-52s %10.1f %10.1f %s" $inst_name/$pin_name [worst $pin max slow] [worst $pin min fast] \
        [expr {$added eq {} ? "-" : [join $added ,]}]]
}
close $report
puts [exec cat $out/edit_timing.rpt]

# Touched nets
# Every touched net keeps its old wire here. A net that lost pins is cut back to the
# wire that its remaining pins need by the next step, and new nets have no wire.
set gained [open $out/gained_nets.txt w]
set lost_list [open $out/lost_pins.txt w]
set touched [open $out/touched_nets.txt w]
foreach name [lsort -unique [concat [dict keys $before] [dict keys $made]]] {
    set net [$block findNet $name]
    set now [pin_set $net]
    puts $touched $name
    if {![dict exists $before $name]} continue
    set old [dict get $before $name]
    set lost {}
    foreach pin $old {
        if {$pin ni $now} {
            lappend lost [plain_name $pin]
        }
    }
    if {[llength $lost] == 0} {
        puts $gained $name
    } else {
        puts $lost_list "$name [join $lost]"
    }
}
close $gained
close $lost_list
close $touched

set channel [open $out/edits.txt w]
puts $channel [join $kept \n]
close $channel

if {[llength [$block getInsts]] != $cells_before} {
    error "edit: the cell count changed"
}
write_verilog -remove_cells $route(fillers) $out/edited.v
write_def $out/patched.def
report_timing_summary metal_edit
