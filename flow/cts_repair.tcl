# Timing repair behind the clock trees, setup and hold at both corners

set flow_corners {slow fast}
source [file dirname [info script]]/load.tcl

read_db $results/7_1_scan_order.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates

# Constraints behind the tree
# The port budgets count from the registers' mean clock arrival, which exists only now,
# so the constraints are read with the tree marked as built.
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $place(dont_use)
estimate_parasitics -placement
report_timing_summary cts_repair_before

# Repair
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
unset_dont_use $cts(hold_cells)
repair_hold_at_loads $cts(hold_margin) $cts(hold_buffer_percent)
set_dont_use $cts(hold_cells)

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_summary cts_repair
report_checks -path_delay max -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/cts_repair_setup_paths.rpt
report_checks -path_delay min -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/cts_repair_hold_paths.rpt
report_clock_skew > $reports/cts_repair_skew.rpt

# Checks and results
global_connect
check_constraints $reports/cts_repair_constraints.rpt
check_clock_cells
report_vt_mix cts_repair
check_macros
check_reserved_tracks cts_repair
check_supplies
write_db $results/8_cts_repair.odb
flow_finish cts_repair
