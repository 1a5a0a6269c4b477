# Luma cost gain ECO: the patched cones taken over into the release 1.0 layout

set flow_corners {slow fast}
source [file dirname [info script]]/../flow/load.tcl

read_db $::env(ECO_BASE_DB)
source [file dirname [info script]]/../flow/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
keep_clock_layers
set_dont_use $place(dont_use)

set db [ord::get_db]
set block [ord::get_db_block]
set base_cells [llength [$block getInsts]]
remove_fillers
set start_cells [llength [$block getInsts]]

foreach {layer share} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# A gate's second buffer, as strong as its first: it stands beside the gate and drives
# registers up to 40 um away
set cts(gate_sibling_buffer) BUFx16f_ASAP7_75t_L

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The layout escapes the brackets of a flattened name.
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        flow_fail "instance $name is not in the layout"
    }
    return $inst
}

# Nets of the cones, made on first use
set new_nets {}
proc cone_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        if {$net eq "NULL"} {
            flow_fail "net $name exists in the layout already"
        }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

# An input port reaches the logic through its own buffer, whose output stands for it.
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        flow_fail "port $name has no net"
        return ""
    }
    set net [$port getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Edits
# Cells first, then each pin as the cone list gives it. Clock, scan enable and scan input
# pins wait for the cells' places.
set edits [open $::env(ECO_EDITS)]
set new_cells {}
set new_flops {}
set clock_pins {}
set enable_pins {}
set outputs {}
foreach line [split [read $edits] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set words [lassign $line kind]
    switch $kind {
        cell {
            lassign $words name master role
            set name [layout_name $name]
            if {$role eq "flop"} {
                set master [string map $scan(flop_map) $master]
            }
            set library_cell [$db findMaster $master]
            if {$library_cell eq "NULL"} {
                flow_fail "cell $master is not in the libraries"
                continue
            }
            set inst [odb::dbInst_create $block $library_cell $name]
            dict set new_cells $name $inst
            if {$role eq "flop"} {
                lappend new_flops $inst
            }
        }
        drive {
            lassign $words name pin net
            [[dict get $new_cells [layout_name $name]] findITerm $pin] connect [cone_net $net]
        }
        load {
            lassign $words name pin source
            set iterm [[dict get $new_cells [layout_name $name]] findITerm $pin]
            switch $source {
                net {
                    $iterm connect [cone_net [lindex $words 3]]
                }
                port {
                    set net [port_net [lindex $words 3]]
                    if {$net ne ""} {
                        $iterm connect $net
                    }
                }
                pin {
                    set other [find_inst [lindex $words 3]]
                    if {$other eq "NULL"} continue
                    set net [[$other findITerm [lindex $words 4]] getNet]
                    if {$net eq "NULL"} {
                        flow_fail "[lindex $words 3]/[lindex $words 4] has no net"
                        continue
                    }
                    $iterm connect $net
                }
            }
        }
        clock {
            lappend clock_pins $words
        }
        scan_enable {
            lappend enable_pins $words
        }
        output {
            lappend outputs $words
        }
        default {
            flow_fail "edit line not understood: $line"
        }
    }
}
close $edits
flow_stop_on_failure take_over

# Changed outputs
# Each port keeps its output buffer, which now takes the cone's net. Whatever drove the
# buffer before and is left driving nothing is removed.
set freed_nets {}
foreach output $outputs {
    lassign $output port net
    set buffer [driver_of [[$block findBTerm $port] getNet]]
    if {$buffer eq ""} {
        flow_fail "output $port has no buffer"
        continue
    }
    set input [[$buffer getInst] findITerm A]
    lappend freed_nets [$input getNet]
    $input disconnect
    $input connect [cone_net $net]
}
set removed_cells {}
set freed_nets [lmap net $freed_nets {$net getName}]
while {[llength $freed_nets] > 0} {
    set net [$block findNet [lindex $freed_nets 0]]
    set freed_nets [lrange $freed_nets 1 end]
    if {$net eq "NULL"} continue
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]] > 0} {
            set busy 1
        }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend freed_nets [[$iterm getNet] getName]
        }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
}
puts "take_over: [dict size $new_cells] cells added, [llength $removed_cells] removed ([join $removed_cells])"

# Leaf nets below a clock gate, each with the places of its registers
proc leaf_nets {gate} {
    set leaves {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks {}
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks [centre $inst]
            }
        }
        if {[llength $sinks] > 0} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

# Starting places
# Each new cell starts at the mean place of the cells and ports it connects to, new ones
# included, found by a few rounds of averaging. Clock and scan pins do not pull.
set anchors {}
set neighbours {}
foreach {name inst} $new_cells {
    set points {}
    set linked {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[lindex [split [[$iterm getMTerm] getName] _] 0] in {SE SI}} continue
        # A net of the frozen layout pulls by its driver alone, not by its other loads.
        set cone [dict exists $new_nets [$net getName]]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set other_name [$other_inst getName]
            if {$other_name eq $name} continue
            if {[dict exists $new_cells $other_name]} {
                lappend linked $other_name
            } elseif {$cone || [$other isOutputSignal]} {
                lappend points [centre $other_inst]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set anchors $name $points
    dict set neighbours $name $linked

}
set all_points [concat {*}[dict values $anchors]]
set sum_x 0
set sum_y 0
foreach point $all_points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set start [list [expr {$sum_x / max(1, [llength $all_points])}] [expr {$sum_y / max(1, [llength $all_points])}]]
set places {}
foreach name [dict keys $new_cells] {
    dict set places $name $start
}
for {set round 0} {$round < 300} {incr round} {
    set next {}
    foreach name [dict keys $new_cells] {
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            lappend points [dict get $places $other]
        }
        if {[llength $points] == 0} {
            dict set next $name [dict get $places $name]
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set places $next
}
foreach {name inst} $new_cells {
    lassign [dict get $places $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Legal places
# Every cell of the frozen layout is locked, so only the new ones move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach {name inst} $new_cells {
    lassign [dict get $places $name] x y
    set moved [expr {max($moved, [distance [centre $inst] [list $x $y]])}]
}
puts "take_over: legalizing moved a new cell by up to [format %.1f [expr {$moved / 1000.0}]] um"

# Clocks
# A new register takes the leaf of its clock gate's tree whose registers lie nearest.
# A new clock gate hangs on the net that clocks the nearest gate of its own unit in the
# frozen layout, so its registers sit one gate deep in the tree like every other gated
# group.

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $new_cells [$inst getName]]} {
        lappend gates $inst
    }
}
set clock_nets_changed {}
set far_registers {}
set root_registers {}
set leaf_reach [expr {20 * [$block getDbUnitsPerMicron]}]
foreach pin $clock_pins {
    lassign $pin name pin_name source_kind source
    set name [layout_name $name]
    set inst [dict get $new_cells $name]
    set iterm [$inst findITerm $pin_name]
    set here [centre $inst]
    switch $source_kind {
        new {
            $iterm connect [cone_net $source]
        }
        gate {
            set best ""
            set best_distance 1e18
            foreach leaf [leaf_nets [find_inst $source]] {
                lassign $leaf net sinks
                foreach sink $sinks {
                    if {[distance $sink $here] < $best_distance} {
                        set best_distance [distance $sink $here]
                        set best $net
                    }
                }
            }
            if {$best eq ""} {
                flow_fail "clock gate $source has no leaf"
                continue
            }
            set best_driver [[driver_of $best] getInst]
            set below_root [expr {[string match BUF* [[$best_driver getMaster] getName]]
                                  && [[$best_driver findITerm A] getNet] ne [[[find_inst $source] findITerm GCLK] getNet]}]
            if {!$below_root} {
                dict lappend root_registers $source $iterm
                continue
            }
            if {$best_distance > $leaf_reach} {
                dict lappend far_registers $source [list $iterm $best]
                continue
            }
            $iterm connect $best
            dict set clock_nets_changed [$best getName] $best
        }
        root {
            set best ""
            set best_distance 1e18
            set unit [lindex [split $name .] 0]
            foreach gate $gates {
                if {![string match $unit.* [$gate getName]]} continue
                if {[distance [centre $gate] $here] < $best_distance} {
                    set best_distance [distance [centre $gate] $here]
                    set best $gate
                }
            }
            set net [[$best findITerm CLK] getNet]
            $iterm connect $net
            dict set clock_nets_changed [$net getName] $net
            puts "take_over: $name clocked like [$best getName]"
        }
    }
}

# Registers far from every leaf of their gate get a leaf buffer of their own, fed by the
# net that feeds the nearest leaf, so they sit at the same depth of the tree as the
# gate's other registers and not at the end of a long leaf wire. A gate whose one buffer
# drives all its registers gets no second buffer, which would load the gate's output.
set clock_buffers {}
foreach {gate registers} $far_registers {
    set nearest [lindex $registers 0 1]
    set leaf_driver [[driver_of $nearest] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lassign [centre [[lindex $register 0] getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set leaf [odb::dbNet_create $block clknet_eco_[$nearest getName]]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_eco_[$nearest getName]]
    $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    foreach register $registers {
        [lindex $register 0] connect $leaf
    }
    dict set new_nets [$leaf getName] $leaf
    dict set clock_nets_changed [$feed getName] $feed
    dict set clock_buffers [$buffer getName] $buffer
    puts "take_over: [$buffer getName] on [$feed getName] clocks [llength $registers] registers of $gate"
}

# Where one buffer below a gate drives all the gate's registers, the new registers get a
# second buffer beside it on the gate's output, so the first keeps its load and slew.
foreach {gate registers} $root_registers {
    set inst [find_inst $gate]
    set output [[$inst findITerm GCLK] getNet]
    set leaf [odb::dbNet_create $block clknet_eco_[$output getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $cts(gate_sibling_buffer)] clkbuf_eco_[$output getName]]
    lassign [centre $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $leaf
    foreach iterm $registers {
        $iterm connect $leaf
    }
    dict set new_nets [$leaf getName] $leaf
    dict set clock_nets_changed [$output getName] $output
    dict set clock_buffers [$buffer getName] $buffer
    puts "take_over: [$buffer getName] beside the buffer of $gate clocks [llength $registers] registers"
}

# A new gate drives its registers through one strong buffer, as the tree builder gave
# every gate of the frozen layout.
foreach {name inst} $new_cells {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set leaf [$output getNet]
    set sum_x 0
    set sum_y 0
    set sinks [loads_of $leaf]
    foreach iterm $sinks {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $cts(buffers) end]] clkbuf_eco_[$leaf getName]]
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    $output disconnect
    set root [odb::dbNet_create $block [$leaf getName]_root]
    dict set new_nets [$root getName] $root
    $output connect $root
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $leaf
    dict set clock_buffers [$buffer getName] $buffer
    puts "take_over: [$buffer getName] drives the [llength $sinks] registers of $name"
}
set new_cells [dict merge $new_cells $clock_buffers]

# Scan enable
# Each new scan pin takes the enable net of the nearest scan pin of the same kind.
proc nearest_enable {inst pin_name kind} {
    global block new_cells
    set here [centre $inst]
    set best ""
    set best_distance 1e18
    foreach other [$block getInsts] {
        if {[dict exists $new_cells [$other getName]]} continue
        if {![string match $kind [[$other getMaster] getName]]} continue
        set distance [distance [centre $other] $here]
        if {$distance < $best_distance} {
            set net [[$other findITerm $pin_name] getNet]
            if {$net ne "NULL"} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}
set enable_nets_changed {}
foreach pin $enable_pins {
    lassign $pin name pin_name
    set inst [dict get $new_cells [layout_name $name]]
    set net [nearest_enable $inst $pin_name ICG*]
    [$inst findITerm $pin_name] connect $net
    dict set enable_nets_changed [$net getName] $net
}
foreach inst $new_flops {
    set net [nearest_enable $inst $scan(enable_pin) SDF*]
    [$inst findITerm $scan(enable_pin)] connect $net
    dict set enable_nets_changed [$net getName] $net
}

# Scan chains
# The new flops join the chains so that every chain keeps its share of the flops to
# within one. Each chain takes its flops in a run before the core_clk flop of its own
# whose hop from the previous core_clk flop passes nearest to them, so no domain changes
# and the lockup latches stay.
set chain_file [open $::env(ECO_BASE_CHAINS)]
set chains {}
foreach line [split [read $chain_file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict lappend chains [lindex $line 0] [lrange $line 1 end]
}
close $chain_file
set total [llength $new_flops]
set lengths {}
foreach {chain members} $chains {
    set count 0
    foreach member $members {
        if {[lindex $member 1] eq "flop"} {
            incr count
        }
    }
    dict set lengths $chain $count
    incr total $count
}
set share [expr {$total / [dict size $chains]}]
set extra [expr {$total % [dict size $chains]}]
set order [lsort -integer -decreasing -stride 2 -index 1 [lsort -integer -stride 2 -index 0 $lengths]]
set wanted {}
set position 0
foreach {chain count} $order {
    set target [expr {$share + ($position < $extra ? 1 : 0)}]
    if {$target < $count} {
        flow_fail "chain $chain already holds $count flops, above the $target that balance allows"
    }
    dict set wanted $chain [expr {$target - $count}]
    incr position
}

set waiting {}
foreach inst $new_flops {
    dict set waiting [$inst getName] $inst
}
set scan_nets_changed {}
set lockups {}
foreach chain [lsort -integer [dict keys $chains]] {
    set count [dict get $wanted $chain]
    if {$count == 0} continue

    # Hop nearest to the waiting flops' mean place
    set sum_x 0
    set sum_y 0
    foreach inst [dict values $waiting] {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean [list [expr {$sum_x / [dict size $waiting]}] [expr {$sum_y / [dict size $waiting]}]]
    set members [dict get $chains $chain]
    set best -1
    set best_distance 1e18
    for {set index 1} {$index < [llength $members]} {incr index} {
        lassign [lindex $members [expr {$index - 1}]] before_name before_kind before_domain
        lassign [lindex $members $index] after_name after_kind after_domain
        if {$before_kind ne "flop" || $after_kind ne "flop"} continue
        if {$before_domain ne "core_clk" || $after_domain ne "core_clk"} continue
        set hop [expr {[distance [centre [find_inst $before_name]] $mean] + [distance [centre [find_inst $after_name]] $mean]}]
        if {$hop < $best_distance} {
            set best_distance $hop
            set best $index
        }
    }
    # A chain of other clocks alone takes its flops at its head, before a lockup latch.
    set lockup 0
    if {$best < 0} {
        if {[lindex $members 0 1] ne "port" || [lindex $members 1 1] ne "flop"} {
            flow_fail "chain $chain has no hop between two core_clk flops and no flop at its head"
            continue
        }
        set best 1
        set lockup 1
    }

    # The run goes out from the flop before the hop, each time to the nearest waiting flop
    set after [find_inst [lindex $members $best 0]]
    lassign [lindex $members [expr {$best - 1}]] before_name before_kind
    if {$before_kind eq "port"} {
        set box [[$block findBTerm $before_name] getBBox]
        set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        set here [centre [find_inst $before_name]]
    }
    set run {}
    for {set step 0} {$step < $count} {incr step} {
        set nearest ""
        set nearest_distance 1e18
        foreach {name inst} $waiting {
            if {[distance [centre $inst] $here] < $nearest_distance} {
                set nearest_distance [distance [centre $inst] $here]
                set nearest $name
            }
        }
        lappend run [dict get $waiting $nearest]
        set here [centre [dict get $waiting $nearest]]
        dict unset waiting $nearest
    }

    # Stitch: the hop's net feeds the run, and the run's last output feeds the flop after it
    set scan_input [$after findITerm $scan(input_pin)]
    set net [$scan_input getNet]
    $scan_input disconnect
    dict set scan_nets_changed [$net getName] $net
    foreach inst $run {
        [$inst findITerm $scan(input_pin)] connect $net
        set net [[$inst findITerm $scan(output_pin)] getNet]
        dict set scan_nets_changed [$net getName] $net
    }
    set names [lmap inst $run {list [string map {\\ {}} [$inst getName]] flop core_clk}]
    if {$lockup} {
        set count 0
        while {[$block findInst scan_lockup_$count] ne "NULL"} {
            incr count
        }
        set source [lindex $run end]
        set latch [odb::dbInst_create $block [$db findMaster $scan(lockup_cell)] scan_lockup_$count]
        lassign [centre $source] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        dict set new_cells [$latch getName] $latch
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
        set net [odb::dbNet_create $block scan_lockup_net_$count]
        dict set new_nets [$net getName] $net
        [$latch findITerm Q] connect $net
        lappend names [list [$latch getName] lockup core_clk]
        lappend lockups $latch
    }
    $scan_input connect $net
    dict set chains $chain [linsert $members $best {*}$names]
    puts "take_over: chain $chain takes [llength $run] flops before [$after getName]"
}
if {[dict size $waiting] > 0} {
    flow_fail "[dict size $waiting] new flops are on no chain"
}

# Lockup latches and clock buffers find their places with every other cell locked
set late [concat $lockups [dict values $clock_buffers]]
if {[llength $late] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $late} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

set chain_file [open $results/$scan(chain_file) w]
puts $chain_file "# chain element kind domain (element names as in the netlist, each scan flop shifts SI to QN inverted)"
foreach chain [lsort -integer [dict keys $chains]] {
    foreach member [dict get $chains $chain] {
        puts $chain_file "$chain [join $member]"
    }
}
close $chain_file
flow_stop_on_failure take_over

# Routes
# Every net that a new cell touches, and every old net that gained or lost a pin, loses
# its wires and is routed again.
keep_clock_layers
set touched [dict merge $clock_nets_changed $enable_nets_changed $scan_nets_changed]
foreach inst [dict values $new_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach output $outputs {
    set net [[$block findBTerm [lindex $output 0]] getNet]
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "take_over: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/take_over_congestion.rpt
detailed_route -output_drc $reports/detail_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

# Change record, for the run record and the sign-off configuration
set record [open $reports/take_over.txt w]
puts $record "cells_in_base [expr {$start_cells}] (fill removed from $base_cells)"
puts $record "cells_added [dict size $new_cells]"
puts $record "cells_removed [llength $removed_cells] [join $removed_cells]"
puts $record "flops_added [llength $new_flops]"
puts $record "nets_added [dict size $new_nets]"
puts $record "nets_rerouted [dict size $touched]"
puts $record "largest_legalizing_move_um [format %.1f [expr {$moved / 1000.0}]]"
close $record
set record [open $reports/take_over_cells.txt w]
foreach name [lsort [dict keys $new_cells]] {
    puts $record "$name [[[dict get $new_cells $name] getMaster] getName] [centre [dict get $new_cells $name]]"
}
close $record
set record [open $reports/take_over_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $record $name
}
close $record

# Checks and results
write_db $results/10_detail_route.odb
check_routed_design take_over $reports/detail_route_drc.rpt
check_clock_cells
report_timing_summary take_over
flow_finish take_over
