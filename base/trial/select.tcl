# Metal-only trial: spares, their nets and the hold delay, chosen on the base's final layout

set flow_corners {slow fast}
source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/names.tcl

read_def $::env(TRIAL_BASE_DEF)
source [file dirname [info script]]/../../flow/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
    read_spef -corner $corner $::env(TRIAL_BASE_FINAL)/haarlem_alf_$corner.spef
}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Each edit is made here as it is chosen, so the timer judges it with the base's
# extraction on every other net. A net whose pins change gets estimated wires.
set edits {}
set undo {}

proc plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc note {text} {
    global edits
    lappend edits "# $text"
    puts "select: $text"
}

proc wire {inst pin net_name} {
    global edits undo block
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    lappend undo [list $iterm $old]
    set net [$block findNet [layout_name $net_name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [layout_name $net_name]]
        $net setSigType SIGNAL
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    lappend edits "connect [plain_name [$inst getName]] $pin $net_name"
}

proc unwire {inst pin} {
    global edits undo
    set iterm [$inst findITerm $pin]
    lappend undo [list $iterm [$iterm getNet]]
    $iterm disconnect
    lappend edits "disconnect [plain_name [$inst getName]] $pin"
}

# Takes back the edits after the given marks.
proc take_back {edit_mark undo_mark} {
    global edits undo
    foreach entry [lreverse [lrange $undo $undo_mark end]] {
        lassign $entry iterm net
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        if {$net ne "NULL"} {
            $iterm connect $net
        }
    }
    set undo [lrange $undo 0 [expr {$undo_mark - 1}]]
    set edits [lrange $edits 0 [expr {$edit_mark - 1}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    global dbu
    return [format %.1f [expr {$value / double($dbu)}]]
}

proc net_name {iterm} {
    return [plain_name [[$iterm getNet] getName]]
}

proc pin_name {iterm} {
    return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Worst slack of the paths through a pin, in ps, at SS for setup and FF for hold
proc slack_through {iterm kind} {
    set pin [get_pins [$iterm getName]]
    if {$kind eq "setup"} {
        set paths [find_timing_paths -through $pin -path_delay max -corner slow]
    } else {
        set paths [find_timing_paths -through $pin -path_delay min -corner fast]
    }
    if {[llength $paths] == 0} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

proc setup_endpoint {iterm} {
    set paths [find_timing_paths -through [get_pins [$iterm getName]] -path_delay max -corner slow]
    if {[llength $paths] == 0} {
        return ""
    }
    return [plain_name [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

proc path_clocks {iterm} {
    set paths [find_timing_paths -through [get_pins [$iterm getName]] -path_delay max -corner slow]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    set clocks {}
    foreach end {startpoint_clock endpoint_clock} {
        set clock [get_property $path $end]
        lappend clocks [expr {$clock eq "" ? "" : [get_full_name $clock]}]
    }
    return $clocks
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_span {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

# Margins
# Hold is judged against the flow's own margin, setup against none beyond sign-off's.
set hold_margin $route(hold_margin)
set setup_margin $route(setup_margin)

# Spares
set kinds {inv buf nand2 nor2 aoi21 oai21 aoi22 oai22 xor2 xnor2}
set pattern "^$spares(prefix)g(\\d+)_([join [concat $kinds hold flop] |])_(\\d+)\$"
array set spare {}
set groups {}
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> group kind index]} {
        lappend spare($group,$kind) $inst
        dict set groups $group [centre $inst]
    }
}
foreach key [array names spare] {
    set spare($key) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare($key)]
}
puts "select: [dict size $groups] spare groups"
if {[dict size $groups] == 0} {
    error "no spare cells named $spares(prefix)g*"
}

# Spare cells stay free until used.
set used {}
proc take_spare {group kind} {
    global spare used
    if {![info exists spare($group,$kind)]} {
        return ""
    }
    foreach inst $spare($group,$kind) {
        if {![dict exists $used [$inst getName]]} {
            dict set used [$inst getName] 1
            return $inst
        }
    }
    return ""
}

proc groups_by_distance {point} {
    global groups
    set order {}
    dict for {group place} $groups {
        lappend order [list $group [distance $point $place]]
    }
    return [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
}

# Clock leaves
# Each register's clock domain comes from the flow's walk of the clock trees.
set leaf_clock {}
foreach entry [clock_nets] {
    lassign $entry net clock kind gated
    if {$kind eq "leaf"} {
        dict set leaf_clock [$net getName] $clock
    }
}

proc clock_of {inst} {
    global leaf_clock
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set name [[$iterm getNet] getName]
    return [expr {[dict exists $leaf_clock $name] ? [dict get $leaf_clock $name] : ""}]
}

proc is_spare {inst} {
    global spares
    set name [$inst getName]
    return [expr {[string match $spares(prefix)* $name] || [string match *$spares(revision_prefix)* $name]}]
}

# Candidates
# Loads are input pins of logic cells on plain signal nets, registers are the core
# clock's scan flops. Clock tree, hold and scan enable cells and the spares are left out.
set logic_loads {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [is_spare $inst] || [$master getType] ne "CORE"} continue
    if {[string match SDF* $master_name]} {
        if {[clock_of $inst] eq "core_clk"} {
            lappend registers [list $inst [centre $inst]]
        }
        continue
    }
    if {[regexp {^(DFF|DHL|DLL|ICG|TIE|HB|FILL|TAP|DECAP)} $master_name]} continue
    if {[regexp {^(clkbuf|clkload|hold|scan_enable)} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $leaf_clock [$net getName]]} continue
        lappend logic_loads [list $iterm [centre $inst]]
    }
}
puts "select: [llength $logic_loads] logic input pins, [llength $registers] core clock registers"

proc near {items point reach} {
    set found {}
    foreach item $items {
        set gap [distance $point [lindex $item 1]]
        if {$gap <= $reach} {
            lappend found [list [lindex $item 0] $gap]
        }
    }
    return [lsort -integer -index 1 $found]
}

# Nets already in the change, so no net serves twice
set busy {}

# A load pin beside the spare whose net is short, with room for a gate's delay on
# its setup path and a core clock path through it
set load_reach [expr {round(10.0 * $dbu)}]
set net_span_max [expr {round(40.0 * $dbu)}]
set net_pins_max 8
set slack_room 100.0
proc load_candidates {point} {
    global logic_loads load_reach busy net_span_max net_pins_max slack_room hold_margin
    set found {}
    foreach entry [near $logic_loads $point $load_reach] {
        lassign $entry iterm gap
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $busy [$net getName]]} continue
        if {[is_spare [$driver getInst]] || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        if {[llength [$net getITerms]] > $net_pins_max || [net_span $net] > $net_span_max} continue
        if {[slack_through $iterm setup] < $slack_room || [slack_through $iterm hold] < 2 * $hold_margin} continue
        if {[path_clocks $iterm] ne {core_clk core_clk}} continue
        lappend found $iterm
    }
    return $found
}

# Register outputs beside the spare, each with room for one more load
proc register_sources {point count exclude} {
    global registers load_reach busy net_span_max net_pins_max slack_room
    set found {}
    foreach entry [near $registers $point $load_reach] {
        if {[llength $found] == $count} break
        set output [[lindex $entry 0] findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL" || [dict exists $busy [$net getName]] || [$net getName] in $exclude} continue
        if {[llength [$net getITerms]] > $net_pins_max || [net_span $net] > $net_span_max} continue
        if {[slack_through $output setup] < $slack_room} continue
        lappend found $output
    }
    return $found
}

# Timing of the change so far, at the pins it touched
proc change_meets {pins} {
    global hold_margin setup_margin
    foreach iterm $pins {
        if {[slack_through $iterm setup] < $setup_margin || [slack_through $iterm hold] < $hold_margin} {
            return 0
        }
    }
    return 1
}

set plan {}

# Revision bit
# The lowest bit of ID[15:8] moves its net to the other cell of its pair.
set pairs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^(.*)$spares(revision_prefix)(hi|lo)\$" $name -> stem level]} {
        dict set pairs $stem $level $inst
    }
}
if {[dict size $pairs] == 0} {
    error "no revision cells named *$spares(revision_prefix)hi and *lo"
}
set stem [lindex [lsort -dictionary [dict keys $pairs]] 0]
set high [dict get $pairs $stem hi]
set low [dict get $pairs $stem lo]
set stem [string trimright $stem .]
set high_net [[$high findITerm H] getNet]
set low_net [[$low findITerm L] getNet]
if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    lassign [list $high H $low L $high_net] from from_pin to to_pin bit_net
} elseif {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1} {
    lassign [list $low L $high H $low_net] from from_pin to to_pin bit_net
} else {
    error "revision pair $stem drives no net"
}
# The idle cell's own net, if it has one, goes to the cell that gives up the bit, so the
# pair keeps one loaded and one idle output as the base has them.
set bit_name [plain_name [$bit_net getName]]
set idle_net [[$to findITerm $to_pin] getNet]
note "revision bit [plain_name $stem]: net $bit_name moves from [plain_name [$from getName]] to [plain_name [$to getName]]"
wire $to $to_pin $bit_name
if {$idle_net ne "NULL"} {
    wire $from $from_pin [plain_name [$idle_net getName]]
} else {
    unwire $from $from_pin
}
dict set busy [$bit_net getName] 1
lappend plan [list revision [plain_name [$to getName]] "$to_pin drives $bit_name" "was [plain_name [$from getName]]"]

# Output buffer's clock gate
# Its leaf nets are found by walking from its gated clock through the tree's buffers,
# and its registers are the record bits on them.
set gate [trial_inst u_decision.u_out_gate.u_icg]
set gate_leaves {}
set records {}
set pending [list [[$gate findITerm GCLK] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set gate_leaves [$net getName] $net
            if {[string match u_decision.out_record* [plain_name [$inst getName]]]} {
                lappend records [list $inst [centre $inst]]
            }
        }
    }
}
puts "select: [dict size $gate_leaves] leaf nets and [llength $records] record registers below u_decision.u_out_gate"

# Spare flop
# The shadow copies a record bit whose next state the base already pads for hold, since
# such a bit launches from registers clocked ahead of the gate's late leaves. The spare
# flop nearest such a bit is taken, on the gate's leaf net nearest to it.
proc next_state_net {record} {
    set net [[$record findITerm D] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
set padded {}
foreach entry $records {
    set record [lindex $entry 0]
    if {[next_state_net $record] ne [[$record findITerm D] getNet]} {
        lappend padded $entry
    }
}
puts "select: [llength $padded] record registers with hold padding on their D"
if {[llength $padded] == 0} {
    set padded $records
}
set best {}
foreach key [array names spare *,flop] {
    foreach inst $spare($key) {
        set entry [lindex [near $padded [centre $inst] [expr {1 << 30}]] 0]
        if {$best eq "" || [lindex $entry 1] < [lindex $best 2]} {
            set best [list $inst [lindex $entry 0] [lindex $entry 1]]
        }
    }
}
lassign $best flop record gap
dict set used [$flop getName] 1

set state_net [next_state_net $record]
set state_name [plain_name [$state_net getName]]
set leaf ""
foreach name [dict keys $gate_leaves] {
    set net [dict get $gate_leaves $name]
    set spot [centre [[driver_of $net] getInst]]
    if {$leaf eq "" || [distance $spot [centre $flop]] < [lindex $leaf 1]} {
        set leaf [list $net [distance $spot [centre $flop]]]
    }
}
set leaf_net [lindex $leaf 0]
set record_name [plain_name [$record getName]]
note "spare flop [plain_name [$flop getName]] shadows $record_name ([um $gap] um away), next state $state_name,\
    clock [plain_name [$leaf_net getName]]"
wire $flop CLK [plain_name [$leaf_net getName]]
dict set busy [$leaf_net getName] 1
dict set busy [$state_net getName] 1
set flop_d [$flop findITerm D]
set flop_si [$flop findITerm SI]

# Hold delay
# Spare delay cells go in front of a pin one at a time, from the pin's own group and
# then the nearest others, until its hold at FF meets the margin.
proc hold_cells_near {point} {
    global spare used
    set found {}
    foreach group [groups_by_distance $point] {
        if {![info exists spare($group,hold)]} continue
        foreach inst $spare($group,hold) {
            if {![dict exists $used [$inst getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc delay_chain {pin source_name stem limit label} {
    global edits undo used hold_margin setup_margin
    set inst [$pin getInst]
    set candidates [hold_cells_near [centre $inst]]
    set forced [expr {[info exists ::env(TRIAL_HOLD_CELLS_$stem)] ? $::env(TRIAL_HOLD_CELLS_$stem) : -1}]
    for {set count 0} {$count <= $limit} {incr count} {
        set edit_mark [llength $edits]
        set undo_mark [llength $undo]
        set source $source_name
        set chain [lrange $candidates 0 [expr {$count - 1}]]
        set index 0
        foreach cell $chain {
            incr index
            wire $cell A $source
            set source trial_${stem}_$index
            wire $cell Y $source
        }
        wire $inst [[$pin getMTerm] getName] $source
        set hold [slack_through $pin hold]
        set setup [slack_through $pin setup]
        puts [format "select: %s with %d delay cells: hold %.1f ps at FF, setup %.1f ps at SS" \
            [pin_name $pin] $count $hold $setup]
        if {($forced < 0 && $hold >= $hold_margin) || $count == $forced} {
            foreach cell $chain {
                dict set used [$cell getName] 1
            }
            set names [lmap cell $chain {plain_name [$cell getName]}]
            set text [format "%s through %d delay cells (%s): hold %.1f ps at FF, setup %.1f ps at SS" \
                $label $count [join $names {, }] $hold $setup]
            set edits [linsert $edits $edit_mark "# $text"]
            puts "select: $text"
            return $chain
        }
        if {$setup < $setup_margin} {
            break
        }
        take_back $edit_mark $undo_mark
    }
    error "hold at [pin_name $pin] not met with up to $limit spare delay cells"
}

set chain [delay_chain $flop_d $state_name shadow_d 6 "shadow D"]
lappend plan [list flop [plain_name [$flop getName]] "D from $state_name through [llength $chain] HB2xp67" \
    "CLK on [plain_name [$leaf_net getName]], shadow of $record_name"]
foreach cell $chain {
    lappend plan [list hold [plain_name [$cell getName]] "delay on the shadow's D" ""]
}

# The scan input now meets a clock that comes later, so it may need delay too.
set si_net [plain_name [[$flop_si getNet] getName]]
if {[slack_through $flop_si hold] < $hold_margin} {
    set chain [delay_chain $flop_si $si_net shadow_si 4 "shadow SI"]
    foreach cell $chain {
        lappend plan [list hold [plain_name [$cell getName]] "delay on the shadow's SI" ""]
    }
} else {
    note "shadow SI keeps its chain net $si_net: hold [format %.1f [slack_through $flop_si hold]] ps at FF"
}
set shadow_output [$flop findITerm QN]
dict set busy [[$shadow_output getNet] getName] 1

# Logic spares
# Each gate takes a load pin P beside it off its net N and drives it instead. Its first
# input is N, the others come from registers beside it, so no gate can close a loop. The
# XOR2 takes the shadow flop's output as its second input and gives it its new load.
set functions {
    inv   {A}              {NOT N}
    buf   {A}              {N through a buffer}
    nand2 {A B}            {NAND(N, q1)}
    nor2  {A B}            {NOR(N, q1)}
    aoi21 {A1 A2 B}        {NOT(N.q1 + q2)}
    oai21 {A1 A2 B}        {NOT((N + q1).q2)}
    aoi22 {A1 A2 B1 B2}    {NOT(N.q1 + q2.q3)}
    oai22 {A1 A2 B1 B2}    {NOT((N + q1).(q2 + q3))}
    xor2  {A B}            {N XOR q1}
    xnor2 {A B}            {N XNOR q1}
}
foreach {kind pins function} $functions {
    set done 0
    foreach group [groups_by_distance [centre $flop]] {
        set gate_inst [take_spare $group $kind]
        if {$gate_inst eq ""} continue
        set point [centre $gate_inst]
        foreach load [load_candidates $point] {
            set edit_mark [llength $edits]
            set undo_mark [llength $undo]
            set net [$load getNet]
            set sources {}
            if {$kind eq "xor2"} {
                set sources [list $shadow_output]
            }
            set sources [concat $sources [register_sources $point [expr {[llength $pins] - 1 - [llength $sources]}] \
                [list [$net getName]]]]
            if {[llength $sources] != [llength $pins] - 1} continue
            set old_name [net_name $load]
            set output_name trial_[plain_name [$gate_inst getName]]
            wire $gate_inst [lindex $pins 0] $old_name
            foreach pin [lrange $pins 1 end] source $sources {
                wire $gate_inst $pin [net_name $source]
            }
            wire $gate_inst Y $output_name
            wire [$load getInst] [[$load getMTerm] getName] $output_name
            set touched [concat [list [$gate_inst findITerm Y] $load] $sources]
            if {![change_meets $touched]} {
                take_back $edit_mark $undo_mark
                continue
            }
            dict set busy [$net getName] 1
            foreach source $sources {
                dict set busy [[$source getNet] getName] 1
            }
            set inputs [list "N = $old_name"]
            set index 0
            foreach source $sources {
                incr index
                lappend inputs "q$index = [pin_name $source]"
            }
            set edit_text "[pin_name $load] ([[[$load getInst] getMaster] getName], toward\
                [setup_endpoint $load]) takes $function"
            set edits [linsert $edits $edit_mark "# $kind [plain_name [$gate_inst getName]]: $edit_text; [join $inputs {, }]"]
            puts "select: $kind [plain_name [$gate_inst getName]]: $edit_text; [join $inputs {, }]"
            lappend plan [list $kind [plain_name [$gate_inst getName]] $edit_text [join $inputs {, }]]
            set done 1
            break
        }
        if {$done} break
        dict unset used [$gate_inst getName]
    }
    if {!$done} {
        error "no $kind spare with a load pin and register outputs beside it"
    }
}

# Edited pins at the end
set channel [open $::env(TRIAL_EDITS) w]
puts $channel [join $edits \n]
close $channel
set channel [open $::env(TRIAL_PLAN) w]
foreach entry $plan {
    puts $channel [join $entry "\t"]
}
close $channel
report_timing_summary trial_select
puts "select: [llength [lsearch -all -not -glob $edits #*]] edits written to $::env(TRIAL_EDITS)"
