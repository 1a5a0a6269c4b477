# Spare cell groups and revision cells of the ECO-ready base

source [file dirname [info script]]/load.tcl

read_db $results/4_global_place.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates
read_flow_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($kit(site_width) * $dbu)}]
set row_height [expr {round($kit(row_height) * $dbu)}]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc in_any {box boxes} {
    foreach other $boxes {
        if {[overlaps $box $other]} { return 1 }
    }
    return 0
}

# Areas kept free of spares
# SRAM halos, the pass-through fences and the pin channels. An SRAM's pin channel is all
# of the row west of its pin edge up to the next SRAM or the core's edge, from the
# bottom of the core to the top of the SRAM row.
set macros {}
set macro_top [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
}
set halo [expr {round($floorplan(halo) * $dbu)}]
set halos {}
set channels {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set west [$core xMin]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMax] <= [$box xMin]} { set west [expr {max($west, [$other_box xMax])}] }
    }
    lappend channels [list $west [$core yMin] [$box xMin] $macro_top]
}
set keepout [concat $halos $channels]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Registers and their clocks
# A register's clock is traced back through gates and buffers to its port.
proc clock_source {net} {
    global clock_source_of
    set name [$net getName]
    if {[info exists clock_source_of($name)]} { return $clock_source_of($name) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            set upstream [$inst findITerm $input]
            if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
                set source [clock_source [$upstream getNet]]
            }
        }
    }
    set clock_source_of($name) $source
    return $source
}

set registers {}
array set root_count {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set clock_net [$clock_pin getNet]
    set clock [clock_source $clock_net]
    set gated 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
    }
    if {!$gated} {
        set key "$clock [$clock_net getName]"
        set root_count($key) [expr {[info exists root_count($key)] ? $root_count($key) + 1 : 1}]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Registers that global placement left over an SRAM go to its channel when legalized
    if {[in_any [list $x $y [expr {$x + 1}] [expr {$y + 1}]] [concat $channels $halos]]} continue
    lappend registers [list $x $y $clock]
}

# The ungated net of each clock with the most registers on it
array set root_net {}
foreach key [lsort [array names root_count]] {
    lassign $key clock net
    if {![info exists root_net($clock)] || $root_count($key) > $root_count("$clock $root_net($clock)")} {
        set root_net($clock) $net
    }
}
foreach clock $spares(clocks) {
    if {![info exists root_net($clock)]} {
        flow_fail "spares: no ungated register net found for $clock"
    }
}
flow_stop_on_failure spares
puts "spares: [llength $registers] registers outside the pin channels"

# Group layout
# Two rows of cells, each padded cell with its padding inside the group and unpadded
# cells at the ends, so the group needs no room beside it.
set mix_master [dict create]
set mix_count [dict create]
foreach {kind master count} $spares(mix) {
    dict set mix_master $kind $master
    dict set mix_count $kind $count
}
dict set mix_master tie_lo $spares(tie_low)
dict set mix_master tie_hi $spares(tie_high)
set layout {}
foreach row $spares(rows) {
    set cells {}
    set x 0
    set previous_padded 0
    foreach cell $row {
        lassign [split $cell :] kind index
        set master [$db findMaster [dict get $mix_master $kind]]
        if {$master eq "NULL"} {
            flow_fail "spares: [dict get $mix_master $kind] is not loaded"
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
        }
        set padded [expr {$signal_pins >= $rules(padding_min_signal_pins)}]
        # The placer keeps padded cells' padding apart too, so two padded cells stand two
        # sites apart.
        set x [expr {$x + ($padded + $previous_padded) * $rules(padding_sites) * $site}]
        lappend cells [list $kind $index $master $x]
        set x [expr {$x + [$master getWidth]}]
        set previous_padded $padded
    }
    lappend layout [list $x $cells]
}
flow_stop_on_failure spares
set width 0
foreach row $layout {
    set width [expr {max($width, [lindex $row 0])}]
}
set height [expr {[llength $layout] * $row_height}]

# Every cell of the mix, and nothing else, in the rows
set placed_kinds [dict create]
foreach row $layout {
    foreach cell [lindex $row 1] {
        dict incr placed_kinds [lindex $cell 0]
    }
}
foreach {kind master count} $spares(mix) {
    if {![dict exists $placed_kinds $kind] || [dict get $placed_kinds $kind] != $count} {
        flow_fail "spares: the group rows hold [expr {[dict exists $placed_kinds $kind] ? [dict get $placed_kinds $kind] : 0}] $kind, the mix $count"
    }
}
flow_stop_on_failure spares

# Fixed cells by row
array set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend occupied($y) [list [$box xMin] [$box xMax]]
    }
}

# Row segments by height
array set segments {}
foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$row_object getOrient]]
}

proc row_orient {x y width} {
    global segments
    if {![info exists segments($y)]} { return "" }
    foreach segment $segments($y) {
        lassign $segment x0 x1 orient
        if {$x >= $x0 && $x + $width <= $x1} { return $orient }
    }
    return ""
}

proc free_place {x y width rows} {
    global occupied keepout core row_height
    for {set row 0} {$row < $rows} {incr row} {
        if {[row_orient $x [expr {$y + $row * $row_height}] $width] eq ""} { return 0 }
    }
    if {[in_any [list $x $y [expr {$x + $width}] [expr {$y + $rows * $row_height}]] $keepout]} {
        return 0
    }
    for {set row 0} {$row < $rows} {incr row} {
        set row_y [expr {$y + $row * $row_height}]
        if {![info exists occupied($row_y)]} continue
        foreach span $occupied($row_y) {
            if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} { return 0 }
        }
    }
    return 1
}

# Nearest free place on the site grid, within a few um
proc nearest_free {x y width rows} {
    global core site row_height
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site)) * $site}]
    set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
    for {set step 0} {$step <= 100} {incr step} {
        foreach dy {0 1 -1 2 -2} {
            foreach dx [expr {$step == 0 ? {0} : [list $step [expr {-$step}]]}] {
                set try_x [expr {$x + $dx * $site}]
                set try_y [expr {$y + $dy * $row_height}]
                if {[free_place $try_x $try_y $width $rows]} {
                    return [list $try_x $try_y]
                }
            }
        }
    }
    return {}
}

proc claim {x y width rows} {
    global occupied row_height
    for {set row 0} {$row < $rows} {incr row} {
        lappend occupied([expr {$y + $row * $row_height}]) [list $x [expr {$x + $width}]]
    }
}

# Candidate places
# A lattice over the core, each point a group's lower left corner if the group fits
# there.
set lattice [expr {round($spares(lattice) * $dbu)}]
set candidates {}
for {set y [$core yMin]} {$y + $height <= [$core yMax]} {incr y [expr {(($lattice + $row_height - 1) / $row_height) * $row_height}]} {
    for {set x [$core xMin]} {$x + $width <= [$core xMax]} {incr x [expr {($lattice / $site) * $site}]} {
        if {[free_place $x $y $width [llength $layout]]} {
            lappend candidates [list $x $y]
        }
    }
}
puts "spares: [llength $candidates] candidate places on a $spares(lattice) um lattice"

# Cover
# Greedy: each time the candidate whose group reaches the most registers that no group
# reaches yet, until every register that some candidate reaches is reached.
set reach [expr {round(($spares(reach) - $spares(reach_margin)) * $dbu)}]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set bin [expr {5 * $dbu}]
array set bins {}
set index 0
foreach register $registers {
    lassign $register x y
    lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $index
    set uncovered($index) 1
    incr index
}
set reaches {}
foreach candidate $candidates {
    lassign $candidate x0 y0
    set x [expr {$x0 + $half_width}]
    set y [expr {$y0 + $half_height}]
    set near {}
    set span [expr {($reach + $half_width) / $bin + 1}]
    for {set bx [expr {$x / $bin - $span}]} {$bx <= $x / $bin + $span} {incr bx} {
        for {set by [expr {$y / $bin - $span}]} {$by <= $y / $bin + $span} {incr by} {
            if {![info exists bins($bx,$by)]} continue
            foreach register $bins($bx,$by) {
                lassign [lindex $registers $register] rx ry
                set dx [expr {max(0, abs($rx - $x) - $half_width)}]
                set dy [expr {max(0, abs($ry - $y) - $half_height)}]
                if {$dx + $dy <= $reach} { lappend near $register }
            }
        }
    }
    lappend reaches $near
}
set chosen {}
while 1 {
    set best -1
    set best_gain 0
    set candidate_index 0
    foreach near $reaches {
        set gain 0
        foreach register $near {
            incr gain $uncovered($register)
        }
        if {$gain > $best_gain} {
            set best $candidate_index
            set best_gain $gain
        }
        incr candidate_index
    }
    if {$best < 0} break
    lappend chosen [lindex $candidates $best]
    foreach register [lindex $reaches $best] {
        set uncovered($register) 0
    }
}
set left_out 0
foreach index [array names uncovered] {
    incr left_out $uncovered($index)
}
puts "spares: [llength $chosen] groups reach every register but $left_out within [expr {$spares(reach) - $spares(reach_margin)}] um"
set shown 0
foreach index [lsort -integer [array names uncovered]] {
    if {!$uncovered($index) || [incr shown] > 10} continue
    lassign [lindex $registers $index] x y clock
    puts [format "spares: no group within reach of the %s register at (%.1f, %.1f) um" $clock \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Groups
# Named in rows from south to north, west to east, and placed at their candidate, which
# is free of fixed cells. Each group's spare flops take the clock of most registers
# within its reach.
set chosen [lsort -integer -index 1 [lsort -integer -index 0 $chosen]]
set scan_enable [[$block findBTerm $scan(enable_port)] getNet]
set spare_cells 0
set group_index 0
set report [open $reports/spares.rpt w]
puts $report [format "%-10s %9s %9s  %-8s %s" group x_um y_um clock registers]
foreach spot $chosen {
    lassign $spot x0 y0
    set name [format "%sg%02d" $spares(prefix) $group_index]
    claim $x0 $y0 $width [llength $layout]

    set x [expr {$x0 + $half_width}]
    set y [expr {$y0 + $half_height}]
    array unset votes
    array set votes {}
    set reached 0
    foreach register $registers {
        lassign $register rx ry clock
        if {abs($rx - $x) + abs($ry - $y) > $reach + $half_width + $half_height} continue
        incr reached
        if {$clock in $spares(clocks)} {
            set votes($clock) [expr {[info exists votes($clock)] ? $votes($clock) + 1 : 1}]
        }
    }
    set group_clock [lindex $spares(clocks) 0]
    foreach clock $spares(clocks) {
        if {[info exists votes($clock)] && $votes($clock) > [expr {[info exists votes($group_clock)] ? $votes($group_clock) : 0}]} {
            set group_clock $clock
        }
    }

    set tie_nets [dict create]
    foreach tie {tie_lo tie_hi} {
        set net [odb::dbNet_create $block ${name}_[string range $tie 4 end]]
        $net setSigType SIGNAL
        dict set tie_nets $tie $net
    }
    set row_index 0
    foreach row $layout {
        set row_y [expr {$y0 + $row_index * $row_height}]
        set orient [row_orient $x0 $row_y $width]
        set tie_net [dict get $tie_nets [expr {$row_index == 0 ? "tie_lo" : "tie_hi"}]]
        foreach cell [lindex $row 1] {
            lassign $cell kind index master offset
            set cell_name [expr {[string match tie_* $kind] ? "${name}_$kind" : "${name}_${kind}_$index"}]
            set inst [odb::dbInst_create $block $master $cell_name]
            $inst setOrient $orient
            $inst setLocation [expr {$x0 + $offset}] $row_y
            $inst setPlacementStatus FIRM
            incr spare_cells
            if {[string match tie_* $kind]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm connect [dict get $tie_nets $kind] }
                }
                $inst setDoNotTouch 1
            } elseif {$kind eq "flop"} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect [$block findNet $root_net($group_clock)]
                [$inst findITerm $scan(enable_pin)] connect $scan_enable
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                }
                $inst setDoNotTouch 1
            }
        }
        incr row_index
    }
    dict for {tie net} $tie_nets {
        $net setDoNotTouch 1
    }
    puts $report [format "%-10s %9.3f %9.3f  %-8s %d" $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        $group_clock $reached]
    incr group_index
}

# Revision cells
# Each pair goes beside the first gate that reads its bit, the two cells abutting in one
# row.
set revision_pairs [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *$spares(revision_prefix)* [lindex [split $name .] end]]} {
        dict lappend revision_pairs [join [lrange [split $name .] 0 end-1] .] $inst
    }
}
set revision_cells 0
foreach pair [lsort [dict keys $revision_pairs]] {
    set cells [dict get $revision_pairs $pair]
    incr revision_cells [llength $cells]
    set reader ""
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            [$iterm getNet] setDoNotTouch 1
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isOutputSignal] && $reader eq ""} { set reader [$load getInst] }
            }
        }
    }
    if {$reader eq "" || [llength $cells] != 2} {
        flow_fail "spares: revision pair $pair has [llength $cells] cells and [expr {$reader eq "" ? "no" : "a"}] reader"
        continue
    }
    set pair_width 0
    foreach inst $cells {
        incr pair_width [[$inst getMaster] getWidth]
    }
    set reader_box [$reader getBBox]
    set spot [nearest_free [$reader_box xMax] [$reader_box yMin] $pair_width 1]
    if {$spot eq ""} {
        flow_fail "spares: no free place beside [$reader getName] for revision pair $pair"
        continue
    }
    lassign $spot x y
    claim $x $y $pair_width 1
    set orient [row_orient $x $y $pair_width]
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    puts $report [format "%-24s %9.3f %9.3f  beside %s" $pair [expr {double([lindex $spot 0]) / $dbu}] \
        [expr {double($y) / $dbu}] [$reader getName]]
}
if {$revision_cells != $spares(revision_cells)} {
    flow_fail "spares: $revision_cells revision cells, $spares(revision_cells) expected"
}
close $report

# Checks and results
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
}
puts [format "spares: %d groups, %d cells, %.2f%% of %d cells; %d revision cells fixed" \
    $group_index $spare_cells [expr {100.0 * $spare_cells / $cells}] $cells $revision_cells]
if {$group_index == 0} {
    flow_fail "spares: no group placed"
}
estimate_parasitics -placement
check_constraints $reports/spares_constraints.rpt $scan(input_pin)
write_db $results/4_1_spares.odb
flow_finish spares
