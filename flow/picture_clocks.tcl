# Clock trees of the final layout, highlighted over its cells and SRAMs

source [file dirname [info script]]/load.tcl

read_def $::env(PICTURE_DEF)

# Highlight groups
# The groups' colours are fixed by the viewer: 2 cyan, 3 magenta, 5 dark green, 7 blue.
# Higher groups are drawn over lower ones, so the core trunks take 7 and their leaves 5,
# or the leaves hide the trunks. A highlight is drawn only in the GUI, so this script
# runs under -gui with an offscreen display.
set groups {
    {core_clk trunk} 7 {core_clk leaf} 5 {cfg_clk trunk} 2 {cfg_clk leaf} 2
    {fab_clk trunk} 3 {fab_clk leaf} 3
}
foreach clock $cts(clocks) {
    if {![dict exists $groups [list $clock trunk]]} {
        error "picture_clocks: no colour for clock $clock"
    }
}

# Nets and tree cells of each clock
set nets {}
set cells {}
foreach entry [clock_nets] {
    lassign $entry net clock kind
    dict incr nets "$clock $kind"
    gui::highlight_net [$net getName] [dict get $groups [list $clock $kind]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            gui::highlight_inst [$inst getName] [dict get $groups [list $clock trunk]]
            dict incr cells "$clock [regsub {x[0-9p]+.*$} [[$inst getMaster] getName] {}]"
        }
    }
}
flow_stop_on_failure picture_clocks
foreach clock $cts(clocks) {
    if {![dict exists $nets "$clock trunk"] || ![dict exists $nets "$clock leaf"]} {
        error "picture_clocks: no tree found for $clock"
    }
    puts "picture_clocks: $clock [dict get $nets "$clock trunk"] trunk and [dict get $nets "$clock leaf"] leaf nets"
}
dict for {key count} $cells {
    puts "picture_clocks: $key $count tree cells"
}

# Cells and SRAMs only, without wires, fill, tracks and blockages
set options {}
foreach {control value} {
    Layers/M1 false Layers/M2 false Layers/M3 false Layers/M4 false Layers/M5 false
    Layers/M6 false Layers/M7 false Layers/M8 false Layers/M9 false
    {Instances/Physical/Fill cell} false Misc/Instances/Names false {Misc/Detailed view} true
    Tracks/Pref false Tracks/Non\ Pref false Blockages/Routing false
} {
    lappend options -display_option [list $control $value]
}

set block [ord::get_db_block]
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set resolution [expr {[$die dx] / $dbu / 800.0}]
gui::fit
file delete -force $::env(PICTURE)
save_image -area $area -resolution $resolution {*}$options $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
    error "picture_clocks: no picture written to $::env(PICTURE)"
}
puts "picture_clocks: wrote $::env(PICTURE)"
