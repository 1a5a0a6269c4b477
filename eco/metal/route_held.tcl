# Release 1.4: the touched nets routed with every other wire held

set flow_corners {slow fast}
source [file dirname [info script]]/../../flow/load.tcl

# Scratch session
# It starts from the patched DEF, because from the routed database the held wires crash
# the router. Reserved tracks come in as the DEF's blockages, the trunk rule as its
# non-default rule, and the clock nets get their layers as in the flow.
read_def $::env(METAL_PATCHED_DEF)
source [file dirname [info script]]/../../flow/kit_rules.tcl
set_wire_estimates
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
keep_clock_layers

set block [ord::get_db_block]
set out $::env(METAL_OUT)

set touched {}
set channel [open $::env(METAL_TOUCHED)]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

# Touched nets that come with a wire keep it, and the router adds the new connections.
# Those are the nets that only gained pins and the nets cut back to their remaining pins.
set kept {}
foreach name [dict keys $touched] {
    if {[[$block findNet $name] getWire] ne "NULL"} {
        dict set kept $name 1
    }
}
puts "route_held: [dict size $kept] touched nets keep their wire"

# Held wires
# Every other net becomes special, with each segment, patch and via of its wire as a
# special box, so the router neither rips it up nor routes it and still keeps its
# spacing to it.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        odb::dbWireShapeItr_begin $iterator $wire
        while {[odb::dbWireShapeItr_next $iterator $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::delete_dbWireShapeItr $iterator
        odb::delete_dbShape $shape
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $touched [$net getName]]} {
        incr routed
        continue
    }
    hold_net $net
    incr held
}
puts "route_held: $held nets held, $routed nets to route"

# Routes
# The touched nets' guides first stay on M2 and M3, so the masks from V3 up are kept. If
# the router leaves markers there, their new wires go and they are routed again on the
# clock leaves' layers, up to M5. The detailed router leaves the guides where it must, so
# its top layer is M5 throughout: a net that kept a wire above it would be routed anew.
foreach {layer share} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
foreach top [list M3 $rules(leaf_top)] {
    route_nets_on_layers [dict keys $touched] $rules(route_bottom) $top
    global_route -allow_congestion -congestion_report_file $out/route_congestion.rpt -verbose
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1 \
        -top_routing_layer $rules(leaf_top)
    set channel [open $out/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "route_held: touched nets on $rules(route_bottom) to $top, $markers router markers"
    if {$markers == 0} break
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL" && ![dict exists $kept $name]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

write_def $out/routed.def
