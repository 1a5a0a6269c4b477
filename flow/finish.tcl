# Fill, final netlist, DEF and parasitics

set flow_corners {slow fast}
source [file dirname [info script]]/load.tcl

read_db $results/11_eco.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set final $::env(FLOW_FINAL)
file mkdir $final

# Fill
filler_placement $route(fillers)
global_connect
check_placement -verbose

# Database, DEF and netlist
# They are written before extraction, which would drop the router's patches.
write_db $results/12_finish.odb
write_def $final/haarlem_alf.def
write_verilog -remove_cells $route(fillers) $final/haarlem_alf.v

# Parasitics
# The kit has one set of extraction rules, so both corners get the same SPEF.
extract_parasitics -ext_model_file $platform/$route(extraction_rules)
foreach corner $flow_corners {
    write_spef $final/haarlem_alf_$corner.spef
}
foreach corner $flow_corners {
    read_spef -corner $corner $final/haarlem_alf_$corner.spef
}

# Reports
report_timing_summary finish
report_checks -path_delay max -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/finish_setup_paths.rpt
report_checks -path_delay min -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/finish_hold_paths.rpt
report_clock_skew > $reports/finish_skew.rpt
report_design_area

# Checks
check_constraints $reports/finish_constraints.rpt
check_routed_design finish $reports/eco_drc.rpt
check_clock_cells
report_vt_mix finish
check_macros
check_supplies
flow_finish finish
