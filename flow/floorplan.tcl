# Floorplan: outline, SRAMs, pins, fences and blockages

source [file dirname [info script]]/load.tcl

read_verilog $::env(NETLIST)
link_design haarlem_alf
set_wire_estimates
read_flow_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}
proc dbu {value} {
    return [expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# Core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set rows [expr {round(sqrt($core_area / $floorplan(aspect)) / $kit(row_height))}]
set core_height [expr {$rows * $kit(row_height)}]
set sites [expr {round($floorplan(aspect) * $core_height / $kit(site_width))}]

# Fixed outline
# A grade that must drop into release 1.0's place takes its rows and sites as given.
if {[info exists floorplan(core_rows)]} {
    set rows $floorplan(core_rows)
    set core_height [expr {$rows * $kit(row_height)}]
    set sites $floorplan(core_sites)
}
set core_width [expr {$sites * $kit(site_width)}]
set margin $floorplan(core_margin)
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source [file dirname [info script]]/kit_rules.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# SRAM groups
# The side that holds a master's signal pins is read from its LEF, and the orientation
# that turns them to the planned side is chosen from it.
proc pin_side {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}

set groups {}
foreach {group master_name arrangement facing patterns} $floorplan(macro_groups) {
    set members {}
    foreach pattern $patterns {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            flow_fail "SRAM $pattern of $master_name matches [llength $found] instances"
            continue
        }
        lappend members [lindex $found 0]
    }
    set master [$db findMaster $master_name]
    set orientation [expr {[pin_side $master] eq $facing ? "R0" : "MY"}]
    lappend groups [list $group $master $arrangement $facing $orientation $members]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} {
        set placed 0
        foreach group $groups {
            if {$inst in [lindex $group 5]} { set placed 1 }
        }
        if {!$placed} {
            flow_fail "SRAM [$inst getName] ([[$inst getMaster] getName]) belongs to no group"
        }
    }
}
flow_stop_on_failure floorplan

# Row width
# Every row SRAM and the column take their own width plus the pin channel. What is left
# is shared by the gap between the statistics and table groups, where the lanes sit, and
# the east margin.
set row_width 0.0
foreach group $groups {
    lassign $group name master arrangement
    set count [expr {$arrangement eq "row" ? [llength [lindex $group 5]] : 1}]
    set row_width [expr {$row_width + $count * ([um [$master getWidth]] + $floorplan(pin_channel))}]
}
set spare [expr {$core_width - $row_width}]
if {$spare < $floorplan(east_margin_min)} {
    flow_fail [format "SRAM row needs %.1f um of the %.1f um core width" $row_width $core_width]
}
set lane_gap [expr {max(0.0, ($spare - $floorplan(east_margin_min)) / 2.0)}]
puts [format "floorplan: SRAM row %.1f um, lane gap %.1f um, east margin %.1f um" \
    $row_width $lane_gap [expr {$spare - $lane_gap}]]

# SRAM placement
proc snap {value step origin} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set x $core_x0
set macro_top $core_y0
set channels {}
foreach group $groups {
    lassign $group name master arrangement facing orientation members
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {$name eq [lindex $groups 1 0]} {
        set x [expr {$x + $lane_gap}]
    }
    if {$arrangement eq "row"} {
        foreach inst $members {
            set left [expr {$facing eq "west" ? $x + $floorplan(pin_channel) : $x}]
            set left [snap $left $kit(site_width) $core_x0]
            place_macro -macro_name [$inst getName] -location [list $left $core_y0] -orientation $orientation
            lappend channels [list [expr {$left - $floorplan(pin_channel)}] $left $height]
            set x [expr {$left + $width}]
        }
        set macro_top [expr {max($macro_top, $core_y0 + $height)}]
    } else {
        set left [snap [expr {$x + $floorplan(pin_channel)}] $kit(site_width) $core_x0]
        set tallest [expr {$macro_top - $core_y0}]
        set step [expr {([llength $members] > 1) ? ($tallest - $height) / ([llength $members] - 1) : 0}]
        set index 0
        foreach inst $members {
            set bottom [expr {$core_y0 + floor($index * $step / $kit(row_height)) * $kit(row_height)}]
            place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
            incr index
        }
        lappend channels [list [expr {$left - $floorplan(pin_channel)}] $left $tallest]
        set x [expr {$left + $width}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set macro_top [expr {max($macro_top, [um [[$inst getBBox] yMax]])}]
    }
}
check_macros

set band_bottom [expr {$macro_top + $floorplan(halo)}]
set band [expr {$core_y1 - $macro_top}]
puts [format "floorplan: pass-through band %.2f um over the SRAM row" $band]
if {$band < $floorplan(band_min)} {
    flow_fail [format "pass-through band is %.1f um, under %.1f um" $band $floorplan(band_min)]
}

# Soft blockages
# The pin channels are narrow, so global placement keeps out of them. Detailed placement
# and repair may still use them.
foreach channel $channels {
    lassign $channel left right height
    set left [expr {max($left, $core_x0)}]
    if {$right - $left > $floorplan(soft_channel_max) || $right <= $left} continue
    set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $core_y0] [dbu $right] [dbu [expr {$core_y0 + $height}]]]
    $blockage setSoft
}

# Fences
foreach {name side patterns} $floorplan(fences) {
    if {$side eq "west"} {
        set box [list $core_x0 $band_bottom [expr {$core_x0 + $floorplan(fence_depth)}] $core_y1]
    } else {
        set box [list [expr {$core_x1 - $floorplan(fence_depth)}] $band_bottom $core_x1 $core_y1]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "floorplan: fence $name holds $members cells"
    if {$members == 0} {
        flow_fail "fence $name matches no cell ($patterns)"
    }
}

# Pins
# Slots are the tracks of the group's layers inside its span, reserved tracks left out,
# merged in order along the edge. The pins of a group are spread evenly over them.
proc pin_slots {layers low high} {
    global rules floorplan
    set block [ord::get_db_block]
    set slots {}
    foreach layer_name $layers {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
        set restricted [expr {$layer_name in $rules(reserved_layers)}]
        set index -1
        set kept 0
        foreach position $positions {
            incr index
            if {$position < $low || $position > $high} continue
            if {$restricted && $index % $rules(reserved_every) == $rules(reserved_first)} continue
            if {$kept % $floorplan(pin_track_step) == 0} {
                lappend slots [list $position $layer_name]
            }
            incr kept
        }
    }
    return [lsort -integer -index 0 $slots]
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            set index -1
            regexp {\[(\d+)\]$} $name -> index
            lappend found [list [regsub {\[\d+\]$} $name {}] $index $name]
        }
    }
    return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] {lindex $entry 2}]
}

set die [$block getDieArea]
set placed_ports {}
foreach {side layers span patterns} $floorplan(pin_groups) {
    set ports {}
    foreach pattern $patterns {
        set matched [ports_matching $pattern]
        if {[llength $matched] == 0} {
            flow_fail "pin pattern $pattern matches no port"
        }
        foreach port $matched {
            if {$port ni $ports && $port ni $placed_ports} {
                lappend ports $port
            }
        }
    }
    switch $span {
        south { set low $core_y0; set high $macro_top }
        band  { set low $band_bottom; set high $core_y1 }
        all   { set low [expr {$side eq "north" ? $core_x0 : $core_y0}]
                set high [expr {$side eq "north" ? $core_x1 : $core_y1}] }
    }
    set slots [pin_slots $layers [dbu $low] [dbu $high]]
    if {[llength $slots] < [llength $ports]} {
        flow_fail "$side edge $span span has [llength $slots] slots for [llength $ports] pins"
        continue
    }
    set step [expr {double([llength $slots]) / [llength $ports]}]
    set index 0
    foreach port $ports {
        lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer
        switch $side {
            west  { set location [list [um [$die xMin]] [um $position]] }
            east  { set location [list [um [$die xMax]] [um $position]] }
            north { set location [list [um $position] [um [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        lappend placed_ports $port
        incr index
    }
    puts "floorplan: [llength $ports] pins on the $side edge ($span) on $layers"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        flow_fail "port [$bterm getName] is in no pin group"
    }
}

# Checks and results
check_constraints $reports/floorplan_constraints.rpt
report_design_area
write_db $results/1_floorplan.odb
flow_finish floorplan
