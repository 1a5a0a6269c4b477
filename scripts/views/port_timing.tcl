# Worst path at every port of the block or of its timing model, one line a port and kind

foreach library $::env(PORT_TIMING_LIBS) {
    read_liberty $library
}
read_verilog $::env(PORT_TIMING_NETLIST)
link_design $::env(PORT_TIMING_TOP)
source [file join [file dirname [file normalize [info script]]] .. .. flow checks.tcl]
read_flow_sdc $::env(PORT_TIMING_SDC)
flow_stop_on_failure port_timing
if {$::env(PORT_TIMING_SPEF) ne ""} {
    read_spef $::env(PORT_TIMING_SPEF)
}

# Clock ports start clock paths only, so they are left out.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set ports {}
foreach object [get_ports *] {
    dict set ports [get_full_name $object] $object
}
set channel [open $::env(PORT_TIMING_OUT) w]
foreach port [lsort [dict keys $ports]] {
    if {$port in $clock_ports} continue
    set object [dict get $ports $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
        set kinds {setup max -from hold min -from}
    } else {
        set kinds {late max -to early min -to}
    }

    # A search from an input is slow on the whole block, so it is narrowed to the
    # endpoints that the input reaches.
    set ends {}
    if {$direction eq "input"} {
        set ends [get_fanout -from $object -endpoints_only -flat]
    }

    foreach {kind delay side} $kinds {
        set narrow [list $side $object]
        if {[llength $ends] > 0} {
            lappend narrow -to $ends
        }

        # The report gives four digits, so slack and arrivals are also taken exactly.
        set exact "\t\t\t"
        set path_ends [find_timing_paths {*}$narrow -path_delay $delay]
        if {[llength $path_ends] > 0} {
            set path_end [lindex $path_ends 0]
            set points [get_property $path_end points]
            set exact [join [list [get_full_name [get_property [lindex $points end] pin]] [get_property $path_end slack] \
                [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]] \t]
        }
        with_output_to_variable text [list report_checks {*}$narrow -path_delay $delay -format json]
        puts $channel "$kind\t$port\t$exact\t[string map {\n " "} $text]"
    }
}
close $channel
puts "port_timing: done"
