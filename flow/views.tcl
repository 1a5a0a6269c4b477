# Hand-off views, one corner a session

set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source [file dirname [info script]]/load.tcl

read_db $results/12_finish.odb
set_wire_estimates

set final $::env(FLOW_FINAL)
set views $::env(FLOW_VIEWS)
file mkdir $views

# Constraints
# The model is written without the ports' driving cells, which it would otherwise count
# into every arc from the clock port.
set ::clock_tree_built 1
set ::views_sdc 1
read_flow_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $final/haarlem_alf_$corner.spef
report_timing_summary views_$corner

write_timing_model -library_name haarlem_alf_$corner -cell_name haarlem_alf $views/haarlem_alf_$corner.lib

# Abstract and constraints, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/haarlem_alf.lef
    write_sdc $views/haarlem_alf.sdc
}

flow_finish views_$corner
