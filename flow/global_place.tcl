# Timing-driven global placement

source [file dirname [info script]]/load.tcl

read_db $results/3_scan_swap.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates
read_flow_sdc $::env(FLOW_SDC)
set_dont_use $place(dont_use)

global_placement -timing_driven -density $place(density)

# Checks and results
estimate_parasitics -placement
report_worst_slack -max
report_tns
check_constraints $reports/global_place_constraints.rpt $scan(input_pin)
check_macros
check_supplies 0
write_db $results/4_global_place.odb
flow_finish global_place
