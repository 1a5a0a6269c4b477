# Scan chains by location, and the scan enable tree

source [file dirname [info script]]/load.tcl

# The ECO-ready base stitches after its spare stage
if {[info exists spares(enable)] && $spares(enable)} {
    read_db $results/4_1_spares.odb
} else {
    read_db $results/4_global_place.odb
}
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates
read_flow_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc new_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "cell $master_name is not loaded"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock domains
# A flop's domain is found by tracing its clock net back through clock gates and
# buffers to a clock port.
set port_clocks [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set port_clocks [get_name $source] [get_name $clock]
    }
}
proc clock_domain {iterm} {
    global port_clocks
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[dict exists $port_clocks [$bterm getName]]} {
                return [dict get $port_clocks [$bterm getName]]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Scan flops
set scan_functions [dict values $scan(flop_map)]
set flops {}
foreach inst [$block getInsts] {
    if {[lindex [split [[$inst getMaster] getName] _] 0] ni $scan_functions} continue
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain ni $scan(domains)} {
        flow_fail "scan flop [$inst getName] is clocked by '$domain'"
        continue
    }
    lappend flops [list $inst $domain {*}[centre $inst]]
}
set total [llength $flops]
puts "scan_stitch: $total scan flops"
if {$total < $scan(chains)} {
    flow_fail "only $total scan flops for $scan(chains) chains"
}
flow_stop_on_failure scan_stitch

# Order
# Within a domain the flops run up one column of the core and down the next.
set column [expr {round($scan(column_width) * $dbu)}]
set ordered {}
foreach domain $scan(domains) {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst flop_domain x y
        if {$flop_domain ne $domain} continue
        set index [expr {($x - [$core xMin]) / $column}]
        set height [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $height $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
}

# Chains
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
set chain_file [open $results/$scan(placed_chain_file) w]
puts $chain_file "# chain element kind domain (element names as in the netlist, each scan flop shifts SI to QN inverted)"
set lockups 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set members [lindex $chains $chain]
    set in_port [$block findBTerm "$scan(in_port)\[$chain\]"]
    set out_port [$block findBTerm "$scan(out_port)\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        flow_fail "scan ports of chain $chain are missing"
        continue
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [new_net "$scan(in_port)\[$chain\]"]
        $in_port connect $net
    }
    puts $chain_file "$chain [$in_port getName] port [lindex $members 0 1]"
    set previous ""
    foreach flop $members {
        lassign $flop inst domain x y
        if {$previous ne "" && [lindex $previous 1] ne $domain} {
            set source [lindex $previous 0]
            set latch [new_cell $scan(lockup_cell) "scan_lockup_$lockups" {*}[centre $source]]
            $latch setOrient R0
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
            set net [new_net "scan_lockup_net_$lockups"]
            [$latch findITerm Q] connect $net
            puts $chain_file "$chain [$latch getName] lockup [lindex $previous 1]"
            incr lockups
        }
        set scan_input [$inst findITerm $scan(input_pin)]
        if {[$scan_input getNet] ne "NULL"} {
            flow_fail "scan input of [$inst getName] is connected already"
        }
        $scan_input connect $net
        puts $chain_file "$chain [string map {\\ {}} [$inst getName]] flop $domain"
        set net [[$inst findITerm $scan(output_pin)] getNet]
        if {$net eq "NULL"} {
            set net [new_net "[$inst getName]_$scan(output_pin)"]
            [$inst findITerm $scan(output_pin)] connect $net
        }
        set previous $flop
    }

    # scan_out is tied low in the RTL: the tie leaves it, and the port buffer (or a new
    # one) takes the last flop instead.
    set port_net [$out_port getNet]
    set driver ""
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
    }
    set driver_cell ""
    if {$driver ne ""} {
        set driver_cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
    }
    if {$driver_cell ne "" && [get_property $driver_cell is_buffer]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                flow_fail "$scan(out_port)\[$chain\] is driven by logic, not a tie"
            }
        }
        $buffer_input disconnect
        $buffer_input connect $net
    } elseif {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        if {$driver ne ""} {
            $driver disconnect
        }
        if {$port_net eq "NULL"} {
            set port_net [new_net "$scan(out_port)\[$chain\]"]
            $out_port connect $port_net
        }
        lassign [centre [lindex $members end 0]] x y
        set buffer [new_cell $scan(port_buffer) "scan_out_buffer_$chain" $x $y]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    } else {
        flow_fail "$scan(out_port)\[$chain\] is driven by [[$driver getInst] getName], not a tie"
    }
    puts $chain_file "$chain [$out_port getName] port [lindex $members end 1]"
}
close $chain_file

# Ties left without loads
# Spare and revision tie cells are fixed and stay, the idle half of a revision pair too.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} { odb::dbNet_destroy $net }
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

# Scan enable tree
# Scan flop enables are grouped by location, a buffer drives each group from its centre,
# and the buffers are grouped the same way until the port's net drives few enough.
# Buffers that placement repair put on the enable are taken out first, so that the tree
# is built once, from all enable pins.
set enable_port [$block findBTerm $scan(enable_port)]
set root_net [$enable_port getNet]
set leaves {}
set old_cells {}
set pending [list [list $root_net 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            lappend old_cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ [get_property $cell is_inverter]}]]
                }
            }
        } else {
            if {$inverted} {
                flow_fail "scan enable reaches [$inst getName] inverted"
            }
            lappend leaves $iterm
        }
    }
}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
set loads {}
foreach iterm $leaves {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $root_net
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
}
puts "scan_stitch: [llength $old_cells] repair cells taken off the scan enable, [llength $leaves] enable pins"
set level 0
set buffers 0
while {[llength $loads] > $scan(enable_fanout)} {
    set keyed {}
    foreach load $loads {
        lassign $load iterm x y
        set index [expr {($x - [$core xMin]) / $column / 4}]
        lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $load]
    }
    set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set next {}
    for {set first 0} {$first < [llength $sorted]} {incr first $scan(enable_fanout)} {
        set group [lrange $sorted $first [expr {$first + $scan(enable_fanout) - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set cell [expr {$level == 0 ? $scan(enable_leaf_buffer) : $scan(enable_trunk_buffer)}]
        set buffer [new_cell $cell "scan_enable_buffer_${level}_$buffers" $x $y]
        set net [new_net "scan_enable_net_${level}_$buffers"]
        [$buffer findITerm Y] connect $net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root_net
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set loads $next
    incr level
}
puts "scan_stitch: $scan(chains) chains of [expr {$total / $scan(chains)}] to [expr {($total + $scan(chains) - 1) / $scan(chains)}] flops, $lockups lockup latches, $buffers scan enable buffers in $level levels"

# Checks and results
global_connect
check_constraints $reports/scan_stitch_constraints.rpt
check_macros
write_db $results/5_scan_stitch.odb
flow_finish scan_stitch
