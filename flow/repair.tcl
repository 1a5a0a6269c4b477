# Hold repair that leaves shared input port buffers alone

# A port buffer whose fanout reaches several registers sits on the setup path of each of
# them, so a delay cell there slows every path to fix one (stat_valid lost 58 ps that way
# in release 1.0, through one shared AND gate to 17 registers). Where the settings ask for
# it, such buffers are kept out of hold repair, which then pads the failing load alone.
proc shared_port_buffers {} {
    global cts
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $cts(clocks)} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set ends [get_fanout -from [get_ports [$bterm getName]] -endpoints_only -flat]
        if {[llength $ends] > 1} {
            lappend buffers [$inst getName]
        }
    }
    return $buffers
}

proc repair_hold_at_loads {margin buffer_percent} {
    global cts
    set kept {}
    if {[info exists cts(hold_keep_port_buffers)] && $cts(hold_keep_port_buffers)} {
        set kept [shared_port_buffers]
    }
    if {[llength $kept] > 0} {
        set_dont_touch [get_cells $kept]
        puts "repair: [llength $kept] shared input port buffers kept out of hold repair"
    }
    repair_hold $margin $buffer_percent
    if {[llength $kept] > 0} {
        unset_dont_touch [get_cells $kept]
    }
}
