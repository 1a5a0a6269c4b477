# Release 1.4: netlist, parasitics, timing and routing checks of the changed layout

set flow_corners {slow fast}
source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/../../base/trial/names.tcl

read_def $::env(METAL_DEF)
source [file dirname [info script]]/../../flow/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set final $::env(FLOW_FINAL)
file mkdir $final

# Netlist and parasitics
# The kit has one set of extraction rules, so both corners get the same SPEF.
write_verilog -remove_cells $route(fillers) $final/haarlem_alf.v
extract_parasitics -ext_model_file $platform/$route(extraction_rules)
foreach corner $flow_corners {
    write_spef $final/haarlem_alf_$corner.spef
}
foreach corner $flow_corners {
    read_spef -corner $corner $final/haarlem_alf_$corner.spef
}

# Timing
report_timing_summary metal
report_checks -path_delay max -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/metal_setup_paths.rpt
report_checks -path_delay min -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/metal_hold_paths.rpt
report_clock_skew > $reports/metal_skew.rpt

# Paths through the edited cells
# Every signal pin of a cell that an edit named gets its worst setup path at SS and hold
# path at FF.
set channel [open $::env(METAL_EDITS)]
set pins {}
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] ne "connect"} continue
    foreach iterm [[trial_inst [lindex $words 1]] getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
            lappend pins [$iterm getName]
        }
    }
}
close $channel

proc worst_slack {pin delay corner} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
        return INF
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set channel [open $reports/metal_edited_pins.rpt w]
puts $channel [format "%-70s %10s %10s" pin setup_ss hold_ff]
foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    puts $channel [format "%-70s %10s %10s" $name [worst_slack $pin max slow] [worst_slack $pin min fast]]
}
close $channel
puts [exec cat $reports/metal_edited_pins.rpt]

# Checks
check_constraints $reports/metal_constraints.rpt
check_routed_design metal $::env(METAL_ROUTE_DRC)
check_clock_cells
check_macros
check_supplies
write_db $results/12_finish.odb
flow_finish metal
