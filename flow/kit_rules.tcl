# Product restrictions on the kit, sourced by every stage after the design is loaded

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Padding
# Counted from the libraries loaded, so every flavour and the scan flops are covered.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![string match CORE* [$master getType]]} continue
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= $rules(padding_min_signal_pins)} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters -left $rules(padding_sites) -right $rules(padding_sites)
puts "kit rules: placement padding on [llength $padded_masters] masters"

# Reserved tracks
# Each reserved track gets a routing blockage of the track's wire width across the whole
# die. They are drawn once, at the floorplan, and carried in the database after that.
proc reserved_tracks {layer_name} {
    global rules
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no tracks on $layer_name"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set reserved {}
    set index 0
    foreach position $positions {
        if {$index % $rules(reserved_every) == $rules(reserved_first)} {
            lappend reserved $position
        }
        incr index
    }
    return $reserved
}

set blockages 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $rules(reserved_layers)} {
        incr blockages
    }
}
if {$blockages == 0} {
    set die [$block getDieArea]
    foreach layer_name $rules(reserved_layers) {
        set layer [$tech findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        foreach position [reserved_tracks $layer_name] {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]
            } else {
                odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
            }
            incr blockages
        }
    }
}
puts "kit rules: $blockages reserved tracks blocked on $rules(reserved_layers)"

# Clock trunks
# The rule is defined here and given to the trunk nets when the tree is built.
if {[$block findNonDefaultRule $rules(trunk_rule)] eq "NULL"} {
    create_ndr -name $rules(trunk_rule) -spacing $rules(trunk_spacing)
}
set_routing_layers -signal $rules(route_bottom)-$rules(route_top) \
    -clock [lindex $rules(trunk_layers) 0]-[lindex $rules(trunk_layers) end]

# Clock net layers
# The clock range above reaches only part of the trunks (the roots of the gated trees
# were left on M4 and M5) and none of the leaves, so every stage that routes gives each
# clock net its layers. Buffers added later on a net keep its range.
# The layer range per net is set by a hook kept with the tool notes, since OpenROAD
# has no command of its own for it.
source [file join [file dirname [file normalize [info script]]] .. tools hooks net_layers.tcl]

# Hold repair pads only the ends that miss its margin, by a hook kept with the tool
# notes, since the option for it is the router's own.
source [file join [file dirname [file normalize [info script]]] .. tools hooks hold_repair.tcl]

# Copies of clock gates in the tree builder are chosen by a hook kept with the tool notes,
# since the options for them are the router's own.
source [file join [file dirname [file normalize [info script]]] .. tools hooks clock_gate_copies.tcl]

# Port buffers are kept through repair by a hook kept with the tool notes, since the
# setting for it is the router's own.
source [file join [file dirname [file normalize [info script]]] .. tools hooks port_buffers.tcl]

proc keep_clock_layers {} {
    global rules
    set nets {trunk {} leaf {}}
    foreach entry [clock_nets] {
        dict lappend nets [lindex $entry 2] [[lindex $entry 0] getName]
    }
    route_nets_on_layers [dict get $nets trunk] [lindex $rules(trunk_layers) 0] [lindex $rules(trunk_layers) end]
    route_nets_on_layers [dict get $nets leaf] $rules(leaf_bottom) $rules(leaf_top)
    puts "kit rules: [llength [dict get $nets trunk]] clock trunk nets on $rules(trunk_layers),\
        [llength [dict get $nets leaf]] leaf nets on $rules(leaf_bottom) to $rules(leaf_top)"
}
