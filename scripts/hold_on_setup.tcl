# Hold cells on the worst functional setup paths at SS, on the final layout's extraction

set flow_corners slow
source [file dirname [info script]]/../flow/load.tcl

read_db $results/12_finish.odb
source [file dirname [info script]]/../flow/kit_rules.tcl
set ::clock_tree_built 1
read_flow_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SETUP_SPEF)

# A hold cell is a kit delay cell or a buffer that hold repair inserted
proc hold_cell {inst} {
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    return [expr {[string match HB* $master] || [string match hold* $name]}]
}

set count $::env(HOLD_SETUP_PATHS)
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 [expr {$count - 1}]]
if {[llength $paths] == 0} {
    error "hold_on_setup: no setup path found"
}
set channel [open $::env(HOLD_SETUP_REPORT) w]
puts $channel [format "%-4s %9s  %-60s %s" rank slack_ps endpoint "hold cells on the path"]
set rank 0
set carrying 0
foreach path $paths {
    incr rank
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        if {[hold_cell $inst]} {
            lappend cells "[get_full_name $inst] ([get_property $inst ref_name])"
        }
    }
    if {[llength $cells] > 0} {
        incr carrying
    }
    puts $channel [format "%-4d %9.1f  %-60s %s" $rank [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [join $cells ", "]]
}
puts $channel "hold_on_setup: $carrying of $rank worst setup paths carry a hold cell"
close $channel
puts "hold_on_setup: $carrying of $rank worst setup paths carry a hold cell"
