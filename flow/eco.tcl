# Repair rounds on the routed design, on extracted parasitics

set flow_corners {slow fast}
source [file dirname [info script]]/load.tcl

read_db $results/10_detail_route.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
keep_clock_layers
set_dont_use $place(dont_use)

set block [ord::get_db_block]
set rules_file $platform/$route(extraction_rules)

proc extract_corners {stage} {
    global rules_file results flow_corners
    extract_parasitics -ext_model_file $rules_file
    write_spef $results/${stage}.spef
    foreach corner $flow_corners {
        read_spef -corner $corner $results/${stage}.spef
    }
}

proc failing {} {
    global route
    return [expr {[sta::worst_slack_cmd max] < [sta::time_ui_sta $route(setup_margin)]
                  || [sta::worst_slack_cmd min] < [sta::time_ui_sta $route(hold_margin)]}]
}

# Cell places and masters, to find the nets whose pins a round changed
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $state
}

extract_corners 11_eco_start
report_timing_summary eco_before

# Threshold swap by slack
# Where the settings give a slack, every LVT logic cell on a setup path under it at SS
# becomes its SLVT twin of the same footprint, which needs no new wires. Registers, clock
# gates, latches and the cells of hold repair keep their threshold, so the hold of the
# scan hops stays as repaired, and the rounds below repair any hold that the faster cells
# took.
if {[info exists route(vt_swap_slack)]} {
    set swapped {}
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $route(vt_swap_slack) \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
            if {$inst eq "NULL"} continue
            set master [$inst getMaster]
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB)} [$master getName]] || [string match hold* [$inst getName]]
                || ![string match *_ASAP7_75t_L [$master getName]]} continue
            set twin [[ord::get_db] findMaster [string range [$master getName] 0 end-1]SL]
            if {$twin eq "NULL" || [dict exists $swapped [$inst getName]]} continue
            $inst swapMaster $twin
            dict set swapped [$inst getName] 1
        }
    }
    puts "eco: [dict size $swapped] cells to SLVT on [llength $paths] paths under $route(vt_swap_slack) ps"
    extract_corners 11_eco_swapped
    report_timing_summary eco_swapped
}

# Rounds
# Each round repairs on the extracted wires, legalizes, drops the wires of every net that
# touches a new, moved or resized cell, and routes those nets again.
for {set round 1} {$round <= $route(eco_rounds) && [failing]} {incr round} {
    set before [cell_state]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route(setup_margin)
    unset_dont_use $cts(hold_cells)
    repair_hold_at_loads $route(hold_margin) $cts(hold_buffer_percent)
    set_dont_use $cts(hold_cells)
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round rewires [dict size $touched] nets"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
    extract_corners 11_eco_round$round
    report_timing_summary eco_round$round
}

# Clock leaves on the trunk layers
# The detailed router may take a clock leaf net that it routes again beside a round's nets
# up to the trunk layers, past the layer range that the leaf nets keep (release 1.5's
# second layout, one net on M6). Such a net loses its wire and is routed again alone,
# at most twice; where none strays, nothing changes.
proc stray_leaves {} {
    global rules
    set strays {}
    foreach entry [clock_nets] {
        lassign $entry net clock kind
        if {$kind ne "leaf"} continue
        foreach segment [wire_segments $net] {
            if {[lindex $segment 0] in $rules(trunk_layers)} {
                lappend strays $net
                break
            }
        }
    }
    return $strays
}
for {set pass 1} {$pass <= 2} {incr pass} {
    set strays [stray_leaves]
    if {[llength $strays] == 0} break
    puts "eco: pass $pass routes [llength $strays] clock leaf nets again, [[lindex $strays 0] getName] first"
    keep_clock_layers
    global_route -start_incremental
    foreach net $strays {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
    extract_corners 11_eco_leaves$pass
    report_timing_summary eco_leaves$pass
}

# Reports
report_timing_summary eco
report_checks -path_delay max -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count $place(path_count) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/eco_hold_paths.rpt

# Checks and results
# Without a round or a pass, the router's report of the detailed routing stands for this
# stage.
global_connect
write_db $results/11_eco.odb
if {$round == 1 && $pass == 1} {
    file copy -force $reports/detail_route_drc.rpt $reports/eco_drc.rpt
}
check_routed_design eco $reports/eco_drc.rpt
check_clock_cells
report_vt_mix eco
check_supplies
flow_finish eco
