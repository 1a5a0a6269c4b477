# Placed design against the floorplan and scan targets of the flow settings

# Settings
# CHECK_SETTINGS names another copy of the settings folder to check against.
set settings_dir [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings"}]
foreach file [lsort [glob $settings_dir/*.tcl]] {
    source $file
}

set failures 0
proc fail {check message} {
    global failures
    incr failures
    puts "CHECK FAIL $check: $message"
}
proc pass {check message} {
    puts "CHECK PASS $check: $message"
}

# Views and design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $kit(vt_tags) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $kit(srams) {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(PLACED_DEF)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc glob_quote {pattern} {
    return [string map {[ \\[ ] \\]} $pattern]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
# Layer and box of a special wire, or of each layer of a special via
proc sbox_shapes {sbox} {
    if {![$sbox isVia]} {
        return [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    lassign [$sbox getViaXY] x y
    set shapes {}
    foreach shape [$via getBoxes] {
        lappend shapes [list [[$shape getTechLayer] getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
    return $shapes
}

proc box {object} {
    set bbox [$object getBBox]
    return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $floorplan(aspect)) > 0.01} {
    fail outline [format "core is %.2f x %.2f um, aspect %.3f against %.1f" $core_width $core_height $aspect $floorplan(aspect)]
} else {
    pass outline [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}
set area 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
if {$utilization < $floorplan(utilization) || $utilization > $floorplan(placed_utilization_max)} {
    fail utilization [format "%.3f of the core, outside %.2f to %.2f" $utilization $floorplan(utilization) $floorplan(placed_utilization_max)]
} else {
    pass utilization [format "%.3f of the core (floorplan %.2f, ceiling %.2f)" $utilization $floorplan(utilization) $floorplan(placed_utilization_max)]
}

# SRAM groups and orientation
# The side that an SRAM's signal pins face is read from its placed pins.
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set bbox [$iterm getBBox]
        set sum [expr {$sum + ([$bbox xMin] + [$bbox xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}
set grouped {}
set macro_faults 0
foreach {group master_name arrangement facing patterns} $floorplan(macro_groups) {
    set lefts {}
    foreach pattern $patterns {
        set found {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            fail macros "$group SRAM $pattern matches [llength $found] instances of $master_name"
            incr macro_faults
            continue
        }
        set inst [lindex $found 0]
        lappend grouped $inst
        lappend lefts [[$inst getBBox] xMin]
        if {[pin_side $inst] ne $facing} {
            fail orientation "[$inst getName] ([$inst getOrient]) has its pins facing [pin_side $inst], not $facing"
            incr macro_faults
        }
        if {$arrangement eq "row" && [[$inst getBBox] yMin] != [$core yMin]} {
            fail macros "[$inst getName] does not stand on the south core edge"
            incr macro_faults
        }
    }
    if {$arrangement eq "column" && [llength [lsort -unique $lefts]] > 1} {
        fail macros "$group SRAMs do not share one column"
        incr macro_faults
    }
}
foreach inst $macros {
    if {$inst ni $grouped} {
        fail macros "[$inst getName] belongs to no SRAM group"
        incr macro_faults
    }
}
if {$macro_faults == 0} {
    pass orientation "[llength $grouped] SRAMs in their groups, pins facing as planned"
}

# Keep-outs
# Macro halos hold no cell, the band over the SRAM row holds no macro, and every pin
# channel has a soft blockage.
set halo [expr {round($floorplan(halo) * $dbu)}]
set halo_violations 0
foreach macro $macros {
    lassign [box $macro] x0 y0 x1 y1
    set ring [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach cell $cells {
        if {[overlap $ring [box $cell]]} {
            incr halo_violations
            if {$halo_violations <= 5} {
                fail halo "[$cell getName] lies in the halo of [$macro getName]"
            }
        }
    }
}
if {$halo_violations > 5} {
    fail halo "[expr {$halo_violations - 5}] more cells lie in SRAM halos"
} elseif {$halo_violations == 0} {
    pass halo "no cell within $floorplan(halo) um of an SRAM"
}

set macro_top [$core yMin]
foreach macro $macros {
    set macro_top [expr {max($macro_top, [[$macro getBBox] yMax])}]
}
set band [um [expr {[$core yMax] - $macro_top}]]
if {$band < $floorplan(band_min)} {
    fail band [format "pass-through band is %.2f um, under %.1f um" $band $floorplan(band_min)]
} else {
    pass band [format "pass-through band %.2f um free of macros" $band]
}

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box $blockage]
    }
}
set channel [expr {round($floorplan(pin_channel) * $dbu)}]
set open_channels 0
foreach macro $grouped {
    lassign [box $macro] x0 y0 x1 y1
    if {[pin_side $macro] eq "west"} {
        set area [list [expr {max([$core xMin], $x0 - $channel)}] $y0 $x0 $y1]
    } else {
        set area [list $x1 $y0 [expr {min([$core xMax], $x1 + $channel)}] $y1]
    }
    set covered 0
    foreach blockage $soft {
        if {[overlap $area $blockage]} { set covered 1 }
    }
    if {!$covered} {
        incr open_channels
        fail soft_blockage "pin channel of [$macro getName] has no soft blockage"
    }
}
if {$open_channels == 0} {
    pass soft_blockage "[llength $soft] soft blockages cover every SRAM pin channel"
}

# Fences
set fence [expr {round($floorplan(fence_depth) * $dbu)}]
foreach {name side patterns} $floorplan(fences) {
    set members 0
    set outside 0
    foreach cell $cells {
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern [$cell getName]]} { set member 1 }
        }
        if {!$member} continue
        incr members
        lassign [box $cell] x0 y0 x1 y1
        if {($side eq "west" && $x1 > [$core xMin] + $fence) || ($side eq "east" && $x0 < [$core xMax] - $fence)} {
            incr outside
        }
    }
    if {$members == 0 || $outside > 0} {
        fail fence "$name: $outside of $members cells lie beyond $floorplan(fence_depth) um of the $side edge"
    } else {
        pass fence "$name: $members cells within $floorplan(fence_depth) um of the $side edge"
    }
}

# Padding
# A cell with enough signal pins keeps one free site to each side, whatever stands there.
set site_width [expr {round($kit(site_width) * $dbu)}]
set padded_masters {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
        }
        if {[string match CORE* [$master getType]] && $signal_pins >= $rules(padding_min_signal_pins)} {
            lappend padded_masters [$master getName]
        }
    }
}
set rows [dict create]
set padded 0
foreach cell $cells {
    lassign [box $cell] x0 y0 x1 y1
    set is_padded [expr {[[$cell getMaster] getName] in $padded_masters}]
    incr padded $is_padded
    dict lappend rows $y0 [list $x0 $x1 $is_padded [$cell getName]]
}
set padding_faults 0
dict for {y row} $rows {
    set previous ""
    foreach entry [lsort -integer -index 0 $row] {
        if {$previous ne ""} {
            set gap [expr {[lindex $entry 0] - [lindex $previous 1]}]
            set need [expr {([lindex $previous 2] || [lindex $entry 2]) ? $rules(padding_sites) * $site_width : 0}]
            if {$gap < $need} {
                incr padding_faults
                if {$padding_faults <= 5} {
                    fail padding "[lindex $previous 3] and [lindex $entry 3] stand [expr {$gap / $site_width}] sites apart"
                }
            }
        }
        set previous $entry
    }
}
if {$padded == 0} {
    fail padding "no placed cell has $rules(padding_min_signal_pins) or more signal pins"
} elseif {$padding_faults > 5} {
    fail padding "[expr {$padding_faults - 5}] more cell pairs lack their padding"
} elseif {$padding_faults == 0} {
    pass padding "$padded cells of [llength $padded_masters] masters keep $rules(padding_sites) free site each side"
}

# Pins
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            return [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return ""
}
set checked {}
set pin_faults 0
foreach {side layers span patterns} $floorplan(pin_groups) {
    set low [expr {$side eq "north" ? [$core xMin] : [$core yMin]}]
    set high [expr {$side eq "north" ? [$core xMax] : [$core yMax]}]
    if {$span eq "south"} { set high $macro_top }
    if {$span eq "band"} { set low $macro_top }
    foreach pattern $patterns {
        set matched 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            if {![string match [glob_quote $pattern] $name] || $name in $checked} continue
            lappend checked $name
            incr matched
            set shape [pin_box $bterm]
            if {$shape eq ""} {
                fail pins "$name has no pin"
                incr pin_faults
                continue
            }
            lassign $shape layer x0 y0 x1 y1
            switch $side {
                west  { set on_edge [expr {$x0 == [$die xMin]}]; set position [expr {($y0 + $y1) / 2}] }
                east  { set on_edge [expr {$x1 == [$die xMax]}]; set position [expr {($y0 + $y1) / 2}] }
                north { set on_edge [expr {$y1 == [$die yMax]}]; set position [expr {($x0 + $x1) / 2}] }
                default { set on_edge 0; set position 0 }
            }
            if {!$on_edge || $layer ni $layers || $position < $low || $position > $high} {
                incr pin_faults
                if {$pin_faults <= 10} {
                    fail pins "$name is on $layer at ([um $x0] [um $y0]), not on the $side edge ($span) on $layers"
                }
            }
        }
        if {$matched == 0} {
            fail pins "pattern $pattern matches no port"
            incr pin_faults
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $checked} {
        fail pins "[$bterm getName] is in no pin group"
        incr pin_faults
    }
}
foreach {from to} $floorplan(facing_pins) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match [glob_quote $from] $name] && ![string match [glob_quote $from]\\\[* $name]} continue
        set partner [$block findBTerm [string map [list $from $to] $name]]
        if {$partner eq "NULL"} {
            fail pins "$name has no partner $to"
            incr pin_faults
            continue
        }
        if {[lrange [pin_box $bterm] 2 2] ne [lrange [pin_box $partner] 2 2]} {
            incr pin_faults
            if {$pin_faults <= 10} {
                fail pins "$name and [$partner getName] are not at one height"
            }
        }
    }
}
if {$pin_faults > 10} {
    fail pins "[expr {$pin_faults - 10}] more pin faults"
} elseif {$pin_faults == 0} {
    pass pins "[llength $checked] ports on their edges and layers, pass-through bits facing"
}

# Layers and reserved tracks
# Block pins and signal wires stay on the signal layers, supply wires on any layer, and no
# shape comes nearer a reserved track than the layer's spacing for its width. Each
# reserved track must carry its blockage across the die.
set layer_faults 0
foreach bterm [$block getBTerms] {
    set shape [pin_box $bterm]
    if {$shape ne "" && [$bterm getSigType] ni {POWER GROUND} && [lindex $shape 0] ni $rules(signal_layers)} {
        incr layer_faults
        fail layers "pin [$bterm getName] is on [lindex $shape 0]"
    }
}
set shapes {}
foreach net [$block getNets] {
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            foreach shape [sbox_shapes $sbox] {
                lassign $shape layer
                lappend shapes [list {*}$shape [$net getName]]
                if {$signal && [[$tech findLayer $layer] getType] eq "ROUTING" && $layer ni $rules(signal_layers)} {
                    incr layer_faults
                    fail layers "signal net [$net getName] has a shape on $layer"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
            if {$layer ni $rules(signal_layers)} {
                incr layer_faults
                fail layers "signal net [$net getName] is routed on $layer"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set shape [pin_box $bterm]
    if {$shape ne ""} {
        lappend shapes [list {*}$shape "pin [$bterm getName]"]
    }
}
foreach layer_name $rules(reserved_layers) {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail reserved "$layer_name has no tracks"
        continue
    }
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set reserved {}
    set index 0
    foreach position $positions {
        if {$index % $rules(reserved_every) == $rules(reserved_first)} {
            lappend reserved $position
        }
        incr index
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set bbox [$obstruction getBBox]
        if {[[$bbox getTechLayer] getName] ne $layer_name} continue
        if {$horizontal && [$bbox xMin] <= [$die xMin] && [$bbox xMax] >= [$die xMax]} {
            lappend blocked [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        } elseif {!$horizontal && [$bbox yMin] <= [$die yMin] && [$bbox yMax] >= [$die yMax]} {
            lappend blocked [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        }
    }
    set unblocked 0
    set blocked_sorted [lsort -integer $blocked]
    foreach track $reserved {
        if {[lsearch -exact -integer -sorted $blocked_sorted $track] < 0} {
            incr unblocked
        }
    }
    if {$unblocked > 0 || [llength $reserved] == 0} {
        fail reserved "$unblocked of [llength $reserved] reserved $layer_name tracks have no blockage across the die"
    }
    set half [expr {[$layer getWidth] / 2}]
    set first [lindex $reserved 0]
    set period [expr {[lindex $reserved 1] - $first}]
    set near 0
    foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1 owner
        if {$name ne $layer_name} continue
        lassign [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}] low high
        set reach [expr {$half + [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}]]}]
        set start [expr {max(0, ($low - $reach - $first) / $period)}]
        for {set track [expr {$first + $start * $period}]} {$track - $reach < $high} {incr track $period} {
            if {$track + $reach > $low} {
                incr near
                if {$near <= 5} {
                    fail reserved "$owner on $layer_name at ([um $x0] [um $y0]) is too near reserved track [um $track]"
                }
                break
            }
        }
    }
    if {$near == 0 && $unblocked == 0} {
        pass reserved "[llength $reserved] reserved $layer_name tracks blocked, no shape near them"
    }
}
if {$layer_faults == 0} {
    pass layers "signals on $rules(signal_layers) only"
}

# Scan chains
# Each chain is traced from its scan input through the scan flops, lockup latches and
# buffers to its scan output. A flop's domain is the clock port that its clock net leads
# back to, and each clock bears the name of its port.
set port_clocks $scan(domains)
proc clock_domain {inst} {
    global port_clocks
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $port_clocks} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    }
    return ""
}
proc is_scan_flop {inst} {
    global scan
    return [expr {[lindex [split [[$inst getMaster] getName] _] 0] in [dict values $scan(flop_map)]}]
}

# The next chain element behind a net: a scan input, a lockup latch, or the scan output,
# reached through buffers.
proc next_elements {net out_port} {
    global scan
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_port} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq $scan(input_pin) && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {$master eq $scan(lockup_cell) && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set all_flops 0
foreach inst $cells {
    if {[is_scan_flop $inst]} { incr all_flops }
}
set lengths {}
set chained 0
set chain_faults 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set in_port [$block findBTerm "$scan(in_port)\[$chain\]"]
    set out_name "$scan(out_port)\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        fail chains "chain $chain has no scan input net"
        incr chain_faults
        continue
    }
    set net [$in_port getNet]
    set length 0
    set domain ""
    set latched 0
    set last ""
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set next [next_elements $net $out_name]
        set flops_next [lsearch -all -inline -index 0 $next flop]
        set lockups_next [lsearch -all -inline -index 0 $next lockup]
        set ports_next [lsearch -all -inline -index 0 $next port]
        if {[llength $next] != 1} {
            fail chains "chain $chain branches or breaks after [expr {$last eq "" ? "its input" : [$last getName]}] ([llength $next] successors)"
            incr chain_faults
            break
        }
        lassign [lindex $next 0] kind element
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind eq "lockup"} {
            set latched 1
            set net [[$element findITerm Q] getNet]
            continue
        }
        set flop_domain [clock_domain $element]
        if {$domain ne "" && $flop_domain ne $domain && !$latched} {
            fail chains "chain $chain passes from $domain to $flop_domain at [$element getName] without a lockup latch"
            incr chain_faults
        }
        set domain $flop_domain
        set latched 0
        incr length
        set last $element
        set net [[$element findITerm $scan(output_pin)] getNet]
        if {$net eq "NULL"} {
            fail chains "chain $chain ends open at [$element getName]"
            incr chain_faults
            break
        }
    }
    if {!$ended} continue
    lappend lengths $length
    incr chained $length
    foreach pattern $scan(sync_first_stage) {
        if {$last ne "" && [string match $pattern [$last getName]]} {
            fail chains "chain $chain ends on synchronizer first stage [$last getName]"
            incr chain_faults
        }
    }
}
if {[llength $lengths] != $scan(chains)} {
    fail chains "[llength $lengths] complete chains, not $scan(chains)"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail chains "chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
} elseif {$chained != $all_flops} {
    fail chains "$chained of $all_flops scan flops are on a chain"
} elseif {$chain_faults == 0} {
    pass chains "$scan(chains) chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all $all_flops scan flops"
}

# Verdict
if {$failures > 0} {
    puts "CHECK placement: $failures failures"
    exit 1
}
puts "CHECK placement: all checks pass"
exit 0
