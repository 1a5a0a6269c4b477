# Scan ports

# Each chain is stitched by location within its clock domain, so the register behind a
# scan port can be on any of the three clocks. Its port delay goes against that clock,
# found in the netlist, and against core_clk while the chains are not stitched yet.
proc scan_port_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
            foreach clock [get_property $clock_pin clocks] {
                return [get_name $clock]
            }
        }
    }
    return core_clk
}

# A fifth of the register's period on each side: 1 ns at the 5.0 ns shift clock.
foreach clock {core_clk cfg_clk fab_clk} {
    set scan_edge($clock) [at_mean_arrival $clock]
}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set clock [scan_port_clock $port]
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$scan_edge($clock) -max $budget $port
        set_input_delay {*}$scan_edge($clock) -min 0 $port
    } else {
        set_output_delay {*}$scan_edge($clock) -max $budget $port
        set_output_delay {*}$scan_edge($clock) -min 0 $port
    }
}
