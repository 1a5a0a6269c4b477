# Detailed routing

set flow_corners {slow fast}
source [file dirname [info script]]/load.tcl

read_db $results/9_global_route.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
keep_clock_layers

detailed_route -output_drc $reports/detail_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

# Checks and results
write_db $results/10_detail_route.odb
check_routed_design detail_route $reports/detail_route_drc.rpt
flow_finish detail_route
