# Scan chains stitched again in clock-tree order

set flow_corners {slow fast}
source [file dirname [info script]]/load.tcl

read_db $results/7_cts.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $place(dont_use)

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc new_net {name} {
    set old [[ord::get_db_block] findNet $name]
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    global scan
    return [expr {[lindex [split [[$inst getMaster] getName] _] 0] in [dict values $scan(flop_map)]}]
}

# Clock domain, leaf group and clock gate of a flop
# The group is the nearest clock gate above the leaf, or for an ungated leaf the net
# that drives its leaf buffer.
set port_clocks [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set port_clocks [get_name $source] [get_name $clock]
    }
}
proc clock_branch {inst} {
    global port_clocks
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    set gate ""
    set parent ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[dict exists $port_clocks [$bterm getName]]} {
                set group [expr {$gate ne "" ? "gate $gate" : "net $parent"}]
                return [list [dict get $port_clocks [$bterm getName]] $leaf $group]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            if {$gate eq ""} {
                set gate [$cell getName]
            }
            set net [[$cell findITerm CLK] getNet]
        } else {
            set net [[$cell findITerm A] getNet]
            if {$depth == 0 && $net ne "NULL"} {
                set parent [$net getName]
            }
        }
    }
    return [list "" $leaf ""]
}

# Chain heads and tails
# A chain starts on the net that the scan_in port's buffer drives, and ends on the input
# of the first buffer of its own towards scan_out.
set heads {}
set tails {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set net [[$block findBTerm "$scan(in_port)\[$chain\]"] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    lappend heads $net

    # Only buffers whose output serves the scan_out path alone are walked through, so
    # that a buffer which also drives functional loads stays where it is.
    set net [[$block findBTerm "$scan(out_port)\[$chain\]"] getNet]
    set input ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] != 1} break
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
    }
    if {$input eq ""} {
        flow_fail "$scan(out_port)\[$chain\] is not driven through a buffer of its own"
        continue
    }
    lappend tails $input
}
flow_stop_on_failure scan_order

# Drivers of every input pin, to show afterwards that only the scan wiring changed
proc pin_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set source ""
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                set driver [driver_of $net]
                if {$driver ne ""} {
                    set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
                } elseif {[llength [$net getBTerms]] > 0} {
                    set source "port [[lindex [$net getBTerms] 0] getName]"
                }
            }
            dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" $source
        }
    }
    return $drivers
}
set drivers_before [pin_drivers]

# A buffer is on the scan path alone when its output reaches only a scan_out port,
# through buffers of the same kind.
proc scan_only {inst} {
    global scan
    if {![is_buffer $inst]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    set ports [$net getBTerms]
    if {[llength $loads] + [llength $ports] != 1} {
        return 0
    }
    if {[llength $ports] == 1} {
        return [string match "$scan(out_port)*" [[lindex $ports 0] getName]]
    }
    return [scan_only [[lindex $loads 0] getInst]]
}

# Old chains off
# Every scan input and chain tail is freed, the lockup latches go, and any buffer that
# then drives nothing goes with them.
set flops {}
set freed 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set scan_input [$inst findITerm $scan(input_pin)]
    if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        incr freed
    }
    lappend flops $inst
}
foreach input $tails {
    $input disconnect
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan(lockup_cell)} continue
    set output [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
    }
    incr removed
}
set dangling 1
while {$dangling > 0} {
    set dangling 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [$inst isFixed]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output in $heads} continue
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr dangling
        incr removed
    }
}
puts "scan_order: $freed scan inputs freed, $removed lockup latches and idle buffers removed"

# Order
# Within a domain the leaf groups follow each other by distance. Inside a group the
# leaves go from the latest clock to the earliest, so that each hop between leaves
# launches on the later edge and gains hold slack, and inside a leaf the flops follow
# the nearest neighbour.
estimate_parasitics -placement
set domains {}
foreach inst $flops {
    lassign [clock_branch $inst] domain leaf group
    if {$domain ni $scan(domains)} {
        flow_fail "scan flop [$inst getName] is clocked by '$domain'"
        continue
    }
    dict lappend domains $domain [list $group [$leaf getName] $inst]
}
flow_stop_on_failure scan_order

proc nearest_walk {items start} {
    set walk {}
    lassign $start px py
    while {[llength $items] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            lassign [lindex $item 0] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend walk [lindex $item 1]
        lassign [lindex $item 0] px py
    }
    return $walk
}

proc mean_point {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set ordered {}
set position [list [$core xMin] [$core yMin]]
foreach domain $scan(domains) {
    if {![dict exists $domains $domain]} continue
    set groups {}
    foreach entry [dict get $domains $domain] {
        lassign $entry group leaf inst
        dict lappend groups $group $leaf $inst
    }
    set items {}
    dict for {group members} $groups {
        set leaves {}
        foreach {leaf inst} $members {
            dict lappend leaves $leaf $inst
        }
        set insts [dict values $leaves]
        lappend items [list [mean_point [concat {*}$insts]] $leaves]
    }
    foreach leaves [nearest_walk $items $position] {
        set keyed {}
        dict for {leaf insts} $leaves {
            set pin [get_pins -quiet "[[lindex $insts 0] getName]/CLK"]
            if {$pin eq ""} {
                error "no clock pin on [[lindex $insts 0] getName]"
            }
            set arrival [get_property $pin arrival_max_rise]
            lappend keyed [list $arrival $insts]
        }
        foreach entry [lsort -real -decreasing -index 0 $keyed] {
            set insts [lindex $entry 1]
            set walk [nearest_walk [lmap inst $insts {list [centre $inst] $inst}] $position]
            foreach inst $walk {
                lappend ordered [list $inst $domain]
            }
            set position [centre [lindex $walk end]]
        }
    }
}

# Chains
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set length [expr {$total / $scan(chains) + ($chain < $total % $scan(chains) ? 1 : 0)}]
    lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
}

# A chain must not end on a synchronizer's first stage, so such a flop trades places
# with the nearest flop before it that is none.
proc first_stage {flop} {
    global scan
    foreach pattern $scan(sync_first_stage) {
        if {[string match $pattern [[lindex $flop 0] getName]]} { return 1 }
    }
    return 0
}
set chains [lmap members $chains {
    if {[first_stage [lindex $members end]]} {
        for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $members $index]]} {
                set tail [lindex $members end]
                set members [lreplace $members end end [lindex $members $index]]
                set members [lreplace $members $index $index $tail]
                break
            }
        }
    }
    set members
}]

# Stitch
set chain_file [open $results/$scan(chain_file) w]
puts $chain_file "# chain element kind domain (element names as in the netlist, each scan flop shifts SI to QN inverted)"
set lockups 0
set leaf_hops 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set members [lindex $chains $chain]
    set net [lindex $heads $chain]
    puts $chain_file "$chain $scan(in_port)\[$chain\] port [lindex $members 0 1]"
    set previous ""
    foreach flop $members {
        lassign $flop inst domain
        if {$previous ne ""} {
            set source [lindex $previous 0]
            if {[[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                incr leaf_hops
            }
        }
        if {$previous ne "" && [lindex $previous 1] ne $domain} {
            set source [lindex $previous 0]
            set latch [odb::dbInst_create $block [$db findMaster $scan(lockup_cell)] "scan_lockup_$lockups"]
            lassign [centre $source] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
            set net [new_net "scan_lockup_net_$lockups"]
            [$latch findITerm Q] connect $net
            puts $chain_file "$chain [$latch getName] lockup [lindex $previous 1]"
            incr lockups
        }
        [$inst findITerm $scan(input_pin)] connect $net
        puts $chain_file "$chain [string map {\\ {}} [$inst getName]] flop $domain"
        set net [[$inst findITerm $scan(output_pin)] getNet]
        if {$net eq "NULL"} {
            set net [new_net "[$inst getName]_$scan(output_pin)"]
            [$inst findITerm $scan(output_pin)] connect $net
        }
        set previous $flop
    }
    [lindex $tails $chain] connect $net
    puts $chain_file "$chain $scan(out_port)\[$chain\] port [lindex $members end 1]"
}
close $chain_file
puts "scan_order: $scan(chains) chains of [expr {$total / $scan(chains)}] to [expr {($total + $scan(chains) - 1) / $scan(chains)}] flops, $lockups lockup latches, $leaf_hops hops between leaves"

# Functional connections
# Apart from the scan inputs, the lockup latches and the buffers towards scan_out, every
# input pin must keep its driver.
set changed 0
dict for {pin source} [pin_drivers] {
    if {![dict exists $drivers_before $pin] || [dict get $drivers_before $pin] eq $source} continue
    if {[string match "*/$scan(input_pin)" $pin]} continue
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {[[$inst getMaster] getName] eq $scan(lockup_cell)} continue
    if {[string match */A $pin] && [scan_only [$block findInst [string range $pin 0 end-2]]]} continue
    if {$changed < 10} {
        flow_fail "$pin was driven by '[dict get $drivers_before $pin]' and is now driven by '$source'"
    }
    incr changed
}
puts "scan_order: $changed functional input pins changed their driver"
flow_stop_on_failure scan_order

# Legalization
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_summary scan_order

# Checks and results
global_connect
check_constraints $reports/scan_order_constraints.rpt
check_clock_cells
check_macros
check_supplies
write_db $results/7_1_scan_order.odb
flow_finish scan_order
