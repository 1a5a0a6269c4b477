# Worst SRAM read paths of the final layout at SS, in the flow's own timing

set flow_corners {slow fast}
source [file dirname [info script]]/../flow/load.tcl

read_db $results/12_finish.odb
source [file dirname [info script]]/../flow/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
    read_spef -corner $corner $::env(FLOW_FINAL)/haarlem_alf_$corner.spef
}

# SRAM clock pins
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend clock_pins [$inst getName]/$cts(sram_clock_pin)
    }
}
if {[llength $clock_pins] == 0} {
    flow_fail "no SRAM found"
}
flow_stop_on_failure sram_read_paths
puts "sram_read_paths: [llength $clock_pins] SRAM clock pins"

# Worst path from each SRAM, then the worst one in full
# Times are in ns, as in the sign-off reports.
set_cmd_units -time ns
set report $::env(SRAM_PATH_REPORT)
set channel [open $report w]
puts $channel "SRAM read paths at the slow corner, from scripts/sram_read_paths.tcl\n"
foreach pin [lsort $clock_pins] {
    set path [lindex [find_timing_paths -from [get_pins $pin] -path_delay max -corner slow] 0]
    if {$path eq ""} {
        close $channel
        error "sram_read_paths: no path from $pin"
    }
    puts $channel [format "%-45s %-50s %8.4f" $pin [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
}
puts $channel ""
close $channel
report_checks -from [get_pins $clock_pins] -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 >> $report
puts "sram_read_paths: wrote $report"
