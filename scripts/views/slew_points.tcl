# Hold requirement of one input port at each endpoint, at the slews of its timing model's table
# points, in the session that writes the model (flow/views.tcl), so that the model's arc and the
# block can be compared point by point

set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source [file dirname [info script]]/../../flow/load.tcl

read_db $results/12_finish.odb
set_wire_estimates
read_spef $::env(FLOW_VIEWS)/haarlem_alf_$corner.spef
set ::clock_tree_built 1
set ::views_sdc 1
read_flow_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
flow_stop_on_failure slew_points

# Set after loading, because the constraints' own loops use the same names at global level
set corner $::env(VIEW_CORNER)
set port $::env(POINTS_PORT)
set clock_port $::env(POINTS_CLOCK)
set hold_uncertainty $::env(POINTS_HOLD_UNCERTAINTY)
set work $::env(POINTS_OUT)
file mkdir $work
set endpoints [get_fanout -from [get_ports $port] -endpoints_only -flat]
puts "slew_points: [llength $endpoints] endpoints: [lsort [lmap pin $endpoints {get_full_name $pin}]]"

# Table points, from the model of this corner
set channel [open $::env(FLOW_VIEWS)/haarlem_alf_$corner.lib]
set text [read $channel]
close $channel
set start [string first "pin(\"$port\")" $text]
set arc [string range $text $start [expr {$start + 6000}]]
regexp {hold_rising;\s*rise_constraint\((\w+)\)} $arc -> template
set start [string first "lu_table_template($template) \{" $text]
regexp {index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\)} [string range $text $start [expr {$start + 400}]] -> index_1 index_2
set clock_slews [split $index_1 ,]
set data_slews [split $index_2 ,]
puts "slew_points: template $template clock slews $clock_slews data slews $data_slews"

# Requirement at the port: arrival at the port less slack less the hold uncertainty
proc hold_requirement {edge endpoint} {
    global port hold_uncertainty
    set paths [find_timing_paths -${edge}_from [get_ports $port] -to $endpoint -path_delay min]
    if {[llength $paths] == 0} {
        return [list {} {}]
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set arrival [get_property [lindex $points 0] arrival]
    set slack [get_property $path slack]
    return [list [format %.3f [expr {$arrival - $slack - $hold_uncertainty}]] [format %.3f $arrival]]
}

set table [open $work/points_$corner.tsv w]
puts $table "corner\tedge\tclock_slew\tdata_slew\tendpoint\trequirement\tport_arrival"
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clock_port]
    foreach data_slew $data_slews {
        set_input_transition $data_slew [get_ports $port]
        foreach endpoint $endpoints {
            foreach edge {fall rise} {
                if {$edge eq "rise" && ($clock_slew != 0 || $data_slew != 0)} continue
                lassign [hold_requirement $edge $endpoint] requirement arrival
                puts $table "$corner\t$edge\t$clock_slew\t$data_slew\t[get_full_name $endpoint]\t$requirement\t$arrival"
            }
        }
    }
    flush $table
}
close $table

# Full paths at the zero point and at the model's first clock slew above it
foreach clock_slew [lrange $clock_slews 0 2] {
    set_input_transition $clock_slew [get_ports $clock_port]
    set_input_transition 0 [get_ports $port]
    set report $work/paths_${corner}_clock_slew_$clock_slew.rpt
    file delete $report
    foreach endpoint $endpoints {
        with_output_to_variable text [list report_checks -fall_from [get_ports $port] -to $endpoint -path_delay min \
            -format full_clock_expanded -fields {slew cap input_pins} -digits 3]
        set channel [open $report a]
        puts $channel $text
        close $channel
    }
}
set_input_transition 0 [get_ports $clock_port]
set_input_transition 0 [get_ports $port]

puts "slew_points: $work/points_$corner.tsv"
