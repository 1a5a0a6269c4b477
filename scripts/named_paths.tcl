# Slack of the paths that the 8K60 grade's closure names, at SS, on one stage's database

set stage $::env(PATHS_STAGE)
set flow_corners slow
source [file dirname [info script]]/../flow/load.tcl

read_db $results/$stage.odb
source [file dirname [info script]]/../flow/kit_rules.tcl
set_wire_estimates

# Timing as the stage saw it
# Before the tree the clocks are ideal; after it they propagate, and routed stages read
# their own extraction when one is given.
set clock_built [expr {[lsearch -exact {4_global_place 5_scan_stitch 6_detail_place} $stage] < 0}]
if {$clock_built} {
    set ::clock_tree_built 1
}
read_flow_sdc $::env(FLOW_SDC)
if {$clock_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
} elseif {[string match 9_* $stage] || [string match 1?_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Named paths
set paths [list \
    stat_valid_to_ready [list -from [get_ports stat_valid] -to [get_cells u_stat_ingest.ready*]] \
    dec_ready [list -from [get_ports dec_ready]] \
    gain_compare [list -to [get_cells {u_decision.g_result?0?.g_gain.over_q*}]]]
set channel [open $::env(PATHS_REPORT) w]
foreach {name arguments} $paths {
    set path [lindex [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        close $channel
        error "named_paths: no path for $name"
    }
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]

    # Capture clock against the registers' mean, once the tree stands
    set offset ""
    if {$clock_built} {
        set arrival [get_property [get_property $path endpoint_clock_pin] arrival_max_rise]
        set offset [format "clock %+.1f ps from the mean" [expr {$arrival - [mean_clock_arrival core_clk]}]]
    }
    puts $channel [format "%-20s %8.1f ps  %s  %s" $name $slack $end $offset]
    puts [format "named_paths: %-20s %8.1f ps  %s  %s" $name $slack $end $offset]
}
close $channel
foreach {name arguments} $paths {
    report_checks {*}$arguments -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
        >> $::env(PATHS_REPORT).full
}
