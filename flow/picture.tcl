# Layout picture of the placed block, from its DEF

source [file dirname [info script]]/load.tcl

read_def $::env(PLACED_DEF)

# Cells, SRAMs and fences. Wiring layers, tracks and the reserved-track blockages are
# left out, since each would cover the whole die.
set options {}
foreach {control value} {
    Layers/M1 false Layers/M2 false Layers/M3 false Layers/M4 false Layers/M5 false
    Layers/M6 false Layers/M7 false Layers/M8 false Layers/M9 false
    {Misc/Detailed view} true Tracks/Pref false Tracks/Non\ Pref false Blockages/Routing false
} {
    lappend options -display_option [list $control $value]
}

# About 640 pixels across the die
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[[ord::get_db] getTech] getDbUnitsPerMicron]) / 640.0}]
save_image -resolution $resolution {*}$options $::env(PICTURE)
