# Timing model of one corner, in a session of its own

set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source [file dirname [info script]]/load.tcl

read_db $results/12_finish.odb
set_wire_estimates

set views $::env(FLOW_VIEWS)
file mkdir $views

# Parasitics, then constraints
# The port budgets count from the mean clock arrival, which is taken from the extracted
# tree. The model is written without the ports' driving cells, which it would otherwise
# count into every arc from the clock port.
read_spef $views/haarlem_alf_$corner.spef
set ::clock_tree_built 1
set ::views_sdc 1
read_flow_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_timing_summary views_$corner

write_timing_model -library_name haarlem_alf_$corner -cell_name haarlem_alf $views/haarlem_alf_$corner.lib

flow_finish views_$corner
