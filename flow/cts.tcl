# Clock tree synthesis

set flow_corners {slow fast}
source [file dirname [info script]]/load.tcl

read_db $results/6_detail_place.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates
read_flow_sdc $::env(FLOW_SDC)
set_dont_use $place(dont_use)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Port buffers
# Every data port gets a buffer of its own. Those of the fenced pass-through stages join
# the fence of the flop that they drive or that drives them.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $cts(port_buffer)
set port_buffers 0
set fenced 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr port_buffers
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {[$other getInst] ne $inst && $group ne "NULL" && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr fenced
            }
        }
    }
}
puts "cts: $port_buffers port buffers, $fenced of them in the pass-through fences"
if {[info exists cts(keep_port_buffers)] && $cts(keep_port_buffers)} {
    keep_port_buffers
}
detailed_placement
check_placement -verbose

# Clock gate copies
# Where the settings ask for it, a gate of the listed units whose registers spread
# wider than the copy span is copied, and its registers are shared out among the copies
# in equal groups along their longer side. Each copy takes the gate's clock, enable and
# scan enable, and stands at the register nearest the middle of its group, so the units'
# gates no longer stack at one spot.
if {[info exists cts(gate_copy_units)]} {
    set copies 0
    set gates 0

    # A gate with registers in the SRAM row's channels stays single, because its copy
    # and the root buffer of its tree would stand in a channel, where the grid is thin
    # (u_read_gate drew 24.7 mV of ground drop there, against 17.5 mV allowed, in r24).
    set row_top 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] isBlock]} {
            set row_top [expr {max($row_top, [[$macro getBBox] yMax] + round($floorplan(halo) * $dbu))}]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set listed 0
        foreach pattern $cts(gate_copy_units) {
            if {[string match $pattern $name]} { set listed 1 }
        }
        if {!$listed} continue
        set output [$inst findITerm GCLK]
        set sinks {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
        set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
        if {[lindex $ys 0] < $row_top} continue
        set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
        set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set groups [expr {int(ceil(max($width, $height) / $cts(gate_copy_span)))}]
        set groups [expr {min($groups, [llength $sinks] / $cts(gate_copy_min_sinks))}]
        if {$groups < 2} continue
        incr gates
        set sinks [lsort -real -index $axis $sinks]
        set size [expr {int(ceil([llength $sinks] / double($groups)))}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            if {[llength $members] == 0} continue
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]

            # The middle of a group can fall on an SRAM, and the legalizer then moved the gate
            # into a channel tens of um away (u_read_gate, r24). The gate goes to the register
            # of its group nearest the middle instead.
            set nearest [lindex [lsort -real -index 0 [lmap member $members {
                list [expr {hypot([lindex $member 1] - $x, [lindex $member 2] - $y)}] [lindex $member 1] [lindex $member 2]
            }]] 0]
            set x [lindex $nearest 1]
            set y [lindex $nearest 2]
            if {$group == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block [$inst getMaster] ${name}_copy$group]
                foreach pin {CLK ENA SE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [[$output getNet] getName]_copy$group]
                [$gate findITerm GCLK] connect $net
                foreach member $members {
                    set iterm [lindex $member 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
        }
    }
    global_connect
    detailed_placement
    check_placement -verbose
    puts "cts: $copies clock gate copies for $gates gates"
}

# SRAM clock pins off
# Where each SRAM's clock is gated in its wrapper, the gate's clock pin is taken off in
# its place, since the builder would leave the gate's one-sink net unbuffered.
set sram_gated [expr {[info exists cts(sram_gates)] && $cts(sram_gates)}]
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $cts(sram_clock_pin)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "SRAM [$inst getName] has no clock"
        continue
    }
    if {!$sram_gated} {
        if {[[$iterm getNet] getName] ne $cts(sram_clock)} {
            flow_fail "SRAM [$inst getName] is not clocked straight from $cts(sram_clock)"
            continue
        }
        $iterm disconnect
        lappend sram_pins $iterm
        continue
    }
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            set gate [$other getInst]
        }
    }
    if {$gate eq "" || [llength [[$iterm getNet] getITerms]] != 2
        || [[[$gate findITerm CLK] getNet] getName] ne $cts(sram_clock)} {
        flow_fail "SRAM [$inst getName] is not clocked through a gate of its own on $cts(sram_clock)"
        continue
    }
    [$gate findITerm CLK] disconnect
    lappend sram_pins $iterm
    lappend sram_gates $gate
}
flow_stop_on_failure cts

# Trees
# The trunk rule is given below, net by net, so the builder adds none of its own.
# The builder moves each clock gate to the middle of its registers. Where that middle
# falls on an SRAM's halo, the legalizer put the gate and its tree's root buffer in a
# pin channel 35 um away, where the grid is thin (u_read_gate, r25), so where the
# settings ask for it the gates of the copied units keep their places while the trees
# are built.
set held_gates {}
if {[info exists cts(hold_gate_places)] && $cts(hold_gate_places)} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        foreach pattern $cts(gate_copy_units) {
            if {[string match $pattern [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend held_gates $inst
                break
            }
        }
    }
}
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -max_skew $cts(max_skew) -apply_ndr none {*}[clock_gate_options]
foreach inst $held_gates {
    $inst setPlacementStatus PLACED
}

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own. Its feed, among the nets that drive the leaf
# buffers nearest the SRAM and the nets above them whose own arrival leaves room for
# the buffer and its wire, and its size are tried in turn, and the pair whose SRAM
# clock arrives nearest its target at SS is kept. The target is the registers' mean
# less the SRAM clock lead.
# Joined straight to a leaf net, the SRAM pin's load slowed that leaf's edge, and a
# leaf-sized buffer on the nearest feed came 30 to 60 ps late once routed.
set leaf_buffers {}
foreach entry [clock_nets] {
    lassign $entry net clock kind gated
    if {$clock ne $cts(sram_clock) || $kind ne "leaf" || $gated} continue
    set driver ""
    set flops 0
    set gates 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
            if {[string match BUF* $master]} { set driver [$iterm getInst] }
        } elseif {[string match ICG* $master]} {
            incr gates
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr flops
        }
    }
    if {$driver ne "" && $flops > 0 && $gates == 0} {
        lappend leaf_buffers $driver
    }
}
if {[llength $leaf_buffers] == 0} {
    flow_fail "no ungated leaf buffer of $cts(sram_clock) to take the SRAM clocks"
}
flow_stop_on_failure cts

proc feeds_of {inst levels} {
    set feeds {}
    set net [[$inst findITerm A] getNet]
    for {set level 0} {$level < $levels && $net ne "NULL"} {incr level} {
        lappend feeds $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set net [[$driver findITerm A] getNet]
    }
    return $feeds
}

set ::clock_tree_built 1
estimate_parasitics -placement
set target [expr {[mean_clock_arrival $cts(sram_clock) slow] - $cts(sram_clock_lead)}]
set halo [expr {round($floorplan(halo) * $dbu)}]
set ungated_pins $sram_pins
if {$sram_gated} {
    set ungated_pins {}
}
foreach iterm $ungated_pins {
    set sram [$iterm getInst]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] x y
        lappend ranked [list [expr {abs($x - $px) + abs($y - $py)}] $buffer]
    }
    set feeds {}
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$cts(sram_feed_candidates) - 1}]] {
        foreach net [feeds_of [lindex $entry 1] $cts(sram_feed_levels)] {
            if {$net in $feeds} continue
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set arrival [get_property [get_pins [[$other getInst] getName]/Y] arrival_max_rise]
                if {$arrival >= $target - $cts(sram_buffer_delay_max) && $arrival <= $target - $cts(sram_buffer_delay_min)} {
                    lappend feeds $net
                }
            }
        }
    }
    if {[llength $feeds] == 0} {
        flow_fail "no feed for [$sram getName] arrives between [expr {$target - $cts(sram_buffer_delay_max)}] and [expr {$target - $cts(sram_buffer_delay_min)}] ps"
        flow_stop_on_failure cts
    }

    $iterm connect [lindex $feeds 0]
    set macro [$sram getBBox]
    set x [expr {$px < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] - 2 * $halo : [$macro xMax] + 2 * $halo}]
    set name [$sram getName]/$cts(sram_clock_pin)
    insert_buffer -buffer_cell [lindex $cts(sram_buffers) 0] -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$py / double($dbu)}]] \
        -buffer_name sram_clock -net_name sram_clock
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set buffer [$other getInst] }
    }

    set best ""
    foreach feed $feeds {
        foreach cell $cts(sram_buffers) {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $feed
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set gap [expr {[get_property [get_pins $name] arrival_max_rise] - $target}]
            if {$best eq "" || abs($gap) < abs([lindex $best 0])} {
                set best [list $gap $feed $cell]
            }
        }
    }
    lassign $best gap feed cell
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    puts [format "cts: %s through its own %s on %s, %+.1f ps from its target, of %d feeds" \
        $name $cell [$feed getName] $gap [llength $feeds]]
}
estimate_parasitics -placement

# Gated SRAM clocks onto the register tree
# An ICGx1 cannot drive the SRAM clock pin within the slew limit, so a buffer of the
# tree's sizes stands between the gate and the macro. A small buffer stands ahead of the
# gate's clock pin, so that the net feeding it keeps only buffer inputs as sinks and stays
# a trunk net (a gate's clock pin counts as a register clock sink), and a drive buffer
# beside the feed's driver takes the branch off the feed, with a repeater half way, since
# the branches run 23 to 215 um from the upper tree near the north edge, and one buffer
# gave 95 ps of slew at the far end at SS (release 1.5's fourth layout). Feed buffer,
# gate and output buffer stand in a row west to east just north of their SRAM's halo, on
# the pin side, and a row that meets a pass-through fence moves out of it. For the row's
# SRAMs that is above the row; for the two lower SRAMs of the set store column it is
# inside the column's pin channel, where release 1.4's SRAM clock buffers stood (an
# exception to the rule that keeps gates and root buffers out of the channels, stated in
# the plan). They are legalized before the feed is chosen. The feed, among the nets that
# drive the leaf buffers nearest the spot and the nets above them, and the output
# buffer's size are tried in turn: a pair whose slew at the macro pin at SS passes the
# bound is dropped, and of the rest the pair whose SRAM clock arrives nearest its target
# at SS is kept.
proc sram_gate_fence {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
                return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return {}
}

# The branch to a gate row leaves its feed through a buffer of its own beside the feed's
# driver, so that the feed carries one more buffer input and not the branch's wire: hung
# on the feeds straight, the ten branches slowed the root net and put 51 ps on the
# registers' mean insertion at SS (release 1.5's third layout).
proc feed_spot {net} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lassign [[$other getInst] getLocation] fx fy
            return [list [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}]]
        }
    }
    error "feed [$net getName] has no driving cell"
}

set gate_rows {}
set core [$block getCoreArea]
if {$sram_gated} {
    puts [format "cts: core_clk mean at SS %.1f ps before the gated SRAM branches" [mean_clock_arrival $cts(sram_clock) slow]]
}
foreach iterm $sram_pins gate $sram_gates {
    if {!$sram_gated} break
    set sram [$iterm getInst]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set macro [$sram getBBox]
    set west [expr {$px < ([$macro xMin] + [$macro xMax]) / 2}]
    set x [expr {$west ? [$macro xMin] - 2 * $halo : [$macro xMax] + 2 * $halo}]
    set y [expr {[$macro yMax] + $halo + round($cts(sram_gate_rise) * $dbu)}]
    set offset [expr {round($cts(sram_gate_offset) * $dbu)}]
    set height [[$gate getMaster] getHeight]
    # A row that meets a pass-through fence goes down to the rows between the fence and
    # the SRAM's halo where they hold it, and otherwise out of the fence towards the
    # core's middle.
    set fence [sram_gate_fence [expr {$x - 2 * $offset}] $y [expr {$x + $offset}] [expr {$y + $height}]]
    if {$fence ne ""} {
        lassign $fence fx0 fy0 fx1 fy1
        set low [expr {$fy0 - $height - ($fy0 - [$core yMin]) % $height}]
        if {$low >= [$macro yMax] + $halo} {
            puts [format "cts: %s gate row moved %.2f um down out of a fence" [$sram getName] [expr {($y - $low) / double($dbu)}]]
            set y $low
        } else {
            set middle [expr {([$core xMin] + [$core xMax]) / 2}]
            set shift [expr {$fx0 + $fx1 < 2 * $middle ? $fx1 - ($x - 2 * $offset) + $offset / 2 : $fx0 - ($x + $offset) - $offset / 2}]
            puts [format "cts: %s gate row moved %+.2f um out of a fence" [$sram getName] [expr {$shift / double($dbu)}]]
            set x [expr {$x + $shift}]
        }
    }

    set ranked {}
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] bx by
        lappend ranked [list [expr {abs($bx - $x) + abs($by - $y)}] $buffer]
    }
    set feeds {}
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$cts(sram_feed_candidates) - 1}]] {
        foreach net [feeds_of [lindex $entry 1] $cts(sram_feed_levels)] {
            if {$net in $feeds} continue
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set arrival [get_property [get_pins [[$other getInst] getName]/Y] arrival_max_rise]
                if {$arrival >= $target - $cts(sram_gate_delay_max) && $arrival <= $target - $cts(sram_gate_delay_min)} {
                    lappend feeds $net
                }
            }
        }
    }
    if {[llength $feeds] == 0} {
        flow_fail "no feed for [$sram getName] arrives between [expr {$target - $cts(sram_gate_delay_max)}] and [expr {$target - $cts(sram_gate_delay_min)}] ps"
        flow_stop_on_failure cts
    }

    $gate setLocation [expr {$x - $offset}] $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [lindex $feeds 0]
    set name [$sram getName]/$cts(sram_clock_pin)
    insert_buffer -buffer_cell [lindex $cts(sram_gate_buffers) 0] -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_gate_buffer -net_name sram_gate_clock
    insert_buffer -buffer_cell $cts(sram_gate_feed_buffer) -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {($x - 2 * $offset) / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_gate_feed -net_name sram_gate_feed
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set buffer [$other getInst] }
    }
    set feed_buffer ""
    foreach other [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$other isOutputSignal]} { set feed_buffer [$other getInst] }
    }
    insert_buffer -buffer_cell $cts(sram_gate_drive_buffer) -load_pins [get_pins [$feed_buffer getName]/A] \
        -location [feed_spot [lindex $feeds 0]] -buffer_name sram_gate_drive -net_name sram_gate_branch
    lassign [feed_spot [lindex $feeds 0]] fx fy
    set rx [expr {($fx + ($x - 2 * $offset) / double($dbu)) / 2}]
    set ry [expr {($fy + $y / double($dbu)) / 2}]
    insert_buffer -buffer_cell $cts(sram_gate_drive_buffer) -load_pins [get_pins [$feed_buffer getName]/A] \
        -location [list $rx $ry] -buffer_name sram_gate_repeater -net_name sram_gate_branch
    set repeater ""
    foreach other [[[$feed_buffer findITerm A] getNet] getITerms] {
        if {[$other isOutputSignal]} { set repeater [$other getInst] }
    }
    set drive_buffer ""
    foreach other [[[$repeater findITerm A] getNet] getITerms] {
        if {[$other isOutputSignal]} { set drive_buffer [$other getInst] }
    }
    lappend gate_rows [list $iterm $gate $feed_buffer $buffer $drive_buffer $repeater $feeds]
}

if {$sram_gated} {
    detailed_placement
    foreach row $gate_rows {
        foreach inst [lrange $row 1 5] {
            set ibox [$inst getBBox]
            if {[sram_gate_fence [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]] ne ""} {
                flow_fail "[$inst getName] stands in a pass-through fence"
            }
        }
    }
    flow_stop_on_failure cts
    # The branches' own buffers load the feeds a little, so the target is taken again
    estimate_parasitics -placement
    set target [expr {[mean_clock_arrival $cts(sram_clock) slow] - $cts(sram_clock_lead)}]
    puts [format "cts: gated SRAM clock target at SS %.1f ps" $target]
}

foreach row $gate_rows {
    lassign $row iterm gate feed_buffer buffer drive_buffer repeater feeds
    set name [[$iterm getInst] getName]/$cts(sram_clock_pin)
    lassign [$feed_buffer getLocation] bx by
    set best ""
    set rejected 0
    foreach feed $feeds {
        lassign [feed_spot $feed] fx fy
        $drive_buffer setLocation [expr {round($fx * $dbu)}] [expr {round($fy * $dbu)}]
        $repeater setLocation [expr {round(($fx * $dbu + $bx) / 2)}] [expr {round(($fy * $dbu + $by) / 2)}]
        foreach cell $cts(sram_gate_buffers) {
            [$drive_buffer findITerm A] disconnect
            [$drive_buffer findITerm A] connect $feed
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set gap [expr {[get_property [get_pins $name] arrival_max_rise] - $target}]
            set slew [get_property [get_pins $name] slew_max_rise]
            if {$slew > $cts(sram_gate_slew_max)} {
                incr rejected
                continue
            }
            if {$best eq "" || abs($gap) < abs([lindex $best 0])} {
                set best [list $gap $feed $cell $slew]
            }
        }
    }
    if {$best eq ""} {
        flow_fail "no feed and buffer for $name keep its slew within $cts(sram_gate_slew_max) ps"
        flow_stop_on_failure cts
    }
    lassign $best gap feed cell slew
    lassign [feed_spot $feed] fx fy
    $drive_buffer setLocation [expr {round($fx * $dbu)}] [expr {round($fy * $dbu)}]
    $repeater setLocation [expr {round(($fx * $dbu + $bx) / 2)}] [expr {round(($fy * $dbu + $by) / 2)}]
    [$drive_buffer findITerm A] disconnect
    [$drive_buffer findITerm A] connect $feed
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    lassign [$gate getLocation] gx gy
    puts [format "cts: %s through %s, %s, %s and %s, its own %s on %s, %+.1f ps from its target, slew %.1f ps, of %d feeds (%d pairs over the slew limit), gate at %.2f %.2f" \
        $name [$drive_buffer getName] [$repeater getName] [$feed_buffer getName] [$gate getName] $cell [$feed getName] $gap $slew \
        [llength $feeds] $rejected [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
}
estimate_parasitics -placement
if {$sram_gated} {
    puts [format "cts: core_clk mean at SS %.1f ps after the gated SRAM branches" [mean_clock_arrival $cts(sram_clock) slow]]
}

# Trunk rule
set trunks 0
set leaves 0
foreach entry [clock_nets] {
    lassign $entry net clock kind
    if {$kind eq "trunk"} {
        assign_ndr -ndr $rules(trunk_rule) -net [$net getName]
        incr trunks
    } else {
        incr leaves
    }
}
puts "cts: $trunks trunk nets with $rules(trunk_rule), $leaves leaf nets"

# Legalization
detailed_placement
check_placement -verbose

# Insertion match
# cfg_clk's registers must see the same insertion delay as core_clk's at SS. Where its
# tree comes out earlier, buffers go in at its root, one at a time.
proc mean_latency {clock} {
    return [mean_clock_arrival $clock slow]
}
set root_net [[$block findBTerm cfg_clk] getNet]
for {set added 0} {$added < 8} {incr added} {
    set gap [expr {[mean_latency core_clk] - [mean_latency cfg_clk]}]
    if {$gap <= $cts(match_tolerance)} break
    insert_buffer -net [$root_net getName] -buffer_cell $cts(delay_buffer) \
        -buffer_name cfg_clk_match -net_name cfg_clk_match
    detailed_placement
    estimate_parasitics -placement
}
puts [format "cts: %d buffers added at the cfg_clk root" $added]

# Reports
set summary [open $reports/cts_summary.txt w]
foreach clock $cts(clocks) {
    foreach corner {slow fast} {
        set line [format "%-8s %-5s mean_latency_ps %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
        puts $summary $line
        puts "cts: $line"
    }
}
close $summary
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew
report_cts -out_file $reports/cts.rpt

if {abs([mean_latency core_clk] - [mean_latency cfg_clk]) > $cts(match_tolerance)} {
    flow_fail [format "cfg_clk insertion %.1f ps against core_clk %.1f ps" [mean_latency cfg_clk] [mean_latency core_clk]]
}

# Checks and results
global_connect
check_clock_cells
report_vt_mix cts
check_macros
check_reserved_tracks cts
check_supplies
write_db $results/7_cts.odb
flow_finish cts
