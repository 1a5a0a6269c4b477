# Global routing, with timing repair on the routes

set flow_corners {slow fast}
source [file dirname [info script]]/load.tcl

read_db $results/8_cts_repair.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
keep_clock_layers
set_dont_use $place(dont_use)

# Capacity
foreach {layer share} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}

# Routes
# The router stops with an error where a gcell edge needs more tracks than it has. Edges
# over the adjusted capacity that still have free tracks are listed in the congestion
# report and counted below, for the map.
global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global_route_before

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
unset_dont_use $cts(hold_cells)
repair_hold_at_loads $route(hold_margin) $cts(hold_buffer_percent)
set_dont_use $cts(hold_cells)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

# Reports
estimate_parasitics -global_routing
report_timing_summary global_route
report_checks -path_delay max -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/global_route_setup_paths.rpt
report_checks -path_delay min -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/global_route_hold_paths.rpt
report_clock_skew > $reports/global_route_skew.rpt

# Congestion map
set crowded 0
if {[file exists $reports/global_route_congestion.rpt]} {
    set channel [open $reports/global_route_congestion.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr crowded
        }
    }
    close $channel
}
puts "global_route: $crowded gcell edges over the adjusted capacity"

# Checks and results
global_connect
check_constraints $reports/global_route_constraints.rpt
check_clock_cells
report_vt_mix global_route
check_macros
check_supplies
write_db $results/9_global_route.odb
flow_finish global_route
