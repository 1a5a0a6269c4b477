# Constraints of one mode for the top, from the final layout

set mode $::env(VIEW_MODE)
source [file dirname [info script]]/load.tcl

read_db $results/12_finish.odb
set_wire_estimates

set views $::env(FLOW_VIEWS)
file mkdir $views

# Parasitics, then constraints
# As for the timing models, the budgets count from the extracted tree and the ports get
# no driving cell.
read_spef $::env(FLOW_FINAL)/haarlem_alf_slow.spef
set ::clock_tree_built 1
set ::views_sdc 1
set source_sdc [file join [file dirname $::env(VIEWS_SDC)] $mode.sdc]
read_flow_sdc $source_sdc
set_propagated_clock [all_clocks]
report_timing_summary views_$mode

# Written file
# The writer names the slow corner's libraries in every library cell query, which the
# top would read at other corners too, so the library part becomes a wildcard.
write_sdc $views/haarlem_alf_${mode}_written.sdc
set channel [open $views/haarlem_alf_${mode}_written.sdc]
set text [read $channel]
close $channel
file delete $views/haarlem_alf_${mode}_written.sdc
set queries [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text]
if {[regexp -line {^\s*source\s|^\s*set_driving_cell\s} $text]} {
    flow_fail "$mode constraints: the written file sources a file or sets a driving cell"
}
set channel [open $views/haarlem_alf_$mode.sdc w]
puts $channel "# $mode mode of haarlem_alf for the top, written by flow/views_sdc.tcl from $source_sdc\
    on the final layout, without the ports' driving cells; times in ps, loads in fF"
puts -nonewline $channel $text
close $channel
puts "views: $mode constraints written, $queries library cell queries made corner-neutral"

flow_finish views_$mode
