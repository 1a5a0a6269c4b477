# Release 1.4: setup at SS and hold at FF at every pin that the edits touched, in one mode

set flow_corners {slow fast}
source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/../../base/trial/names.tcl

read_def $::env(METAL_DEF)
source [file dirname [info script]]/../../flow/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
set mode $::env(METAL_MODE)
read_flow_sdc constraints/8k60/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
    read_spef -corner $corner $::env(FLOW_FINAL)/haarlem_alf_$corner.spef
}

proc worst {pin delay corner} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
        return [list INF -]
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]]
}

# Input pins of the edits, and the scan inputs beside the used flop
set pins {}
set channel [open $::env(METAL_EDITS)]
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] ne "connect"} continue
    set iterm [trial_iterm [lindex $words 1] [lindex $words 2]]
    if {[$iterm isInputSignal]} {
        lappend pins [$iterm getName]
    }
    if {[lindex $words 2] eq "D" && [string match spare_g*_flop_* [lindex $words 1]]} {
        set flop [trial_inst [lindex $words 1]]
        lappend pins [[$flop findITerm SI] getName]
        foreach load [[[$flop findITerm QN] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                lappend pins [$load getName]
            }
        }
    }
}
close $channel

set report [open $::env(FLOW_REPORTS)/metal_pins_$mode.rpt w]
puts $report "# $mode mode, setup at SS and hold at FF through each touched pin, in ps"
puts $report [format "%-48s %9s %9s  %s" pin setup_ss hold_ff "hold startpoint"]
foreach name [lsort -unique $pins] {
    lassign [worst $name max slow] setup -
    lassign [worst $name min fast] hold start
    puts $report [format "%-48s %9s %9s  %s" [string map {\\ {}} $name] $setup $hold $start]
}
close $report
puts [exec cat $::env(FLOW_REPORTS)/metal_pins_$mode.rpt]

# Full paths through the response register's D and the bit flop's D and scan input
set paths $::env(FLOW_REPORTS)/metal_paths_$mode.rpt
file delete $paths
foreach {name delay corner} {
    {u_regs.rsp_rdata[5]$_SDFF_PP0_/D} max slow
    {u_regs.rsp_rdata[5]$_SDFF_PP0_/D} min fast
    spare_g17_flop_0/D max slow
    spare_g17_flop_0/D min fast
    spare_g17_flop_0/SI min fast
} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    with_output_to_variable text {report_checks -through $pin -path_delay $delay -corner $corner -format full_clock_expanded -fields {slew cap} -digits 1}
    set channel [open $paths a]
    puts $channel "# $name, $delay at $corner\n$text"
    close $channel
}
