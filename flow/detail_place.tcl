# Repair and detailed placement

source [file dirname [info script]]/load.tcl

read_db $results/5_scan_stitch.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates
read_flow_sdc $::env(FLOW_SDC)
set_dont_use $place(dont_use)

# Electrical repair
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at SS, ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/detail_place_paths.rpt
report_checks -path_delay max -format end -group_path_count $place(path_count) -sort_by_slack > $reports/detail_place_ends.rpt
report_design_area

# Summary
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
}
set summary [open $reports/detail_place_summary.txt w]
puts $summary [format "core_um          %.2f x %.2f" $core_width $core_height]
puts $summary [format "instances        %d" $cells]
puts $summary [format "utilization      %.3f" [expr {$cell_area / ($core_width * $core_height)}]]
puts $summary [format "setup_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary

# Checks and results
global_connect
check_constraints $reports/detail_place_constraints.rpt
check_macros
check_reserved_tracks detail_place
check_supplies
write_db $results/6_detail_place.odb
write_def $results/6_detail_place.def
write_verilog $results/6_detail_place.v
flow_finish detail_place
