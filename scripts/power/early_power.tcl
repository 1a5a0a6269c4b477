# Power of a placed or tree-stage layout on the workload, before routing, as the sign-off
# command measures it on the final layout except for the wires: a session at TT without
# clocks defined (with clocks, the timer gives every clock-network pin the clock's full
# rate whatever the activity, so a gated SRAM clock would show no saving), every pin
# annotated from the sign-off command's zero-delay workload run on this database's own
# netlist, and placement estimates for the wires. Port loads are left out.
#   EARLY_POWER_DEF       the stage's DEF
#   EARLY_POWER_ACTIVITY  activity.tcl of `signoff run --only power` on this database's DEF
#   EARLY_POWER_MACRO_MW  the specification's macro_mw, added as the sign-off command does
#   EARLY_POWER_REPORT    report written here

set flow_corners typical
source [file dirname [info script]]/../../flow/load.tcl

read_def $::env(EARLY_POWER_DEF)
set_wire_estimates
set_cmd_units -time ns -capacitance pF -resistance kOhm
estimate_parasitics -placement

namespace eval ::so {}
source $::env(EARLY_POWER_ACTIVITY)

# Coverage: the share of the cells' pins that the workload run annotated (the layout is
# flat, so every pin is a cell's)
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        incr annotated
    }
}
if {$pins == 0} {
    error "early_power: no pins in $::env(EARLY_POWER_DEF)"
}
set coverage [expr {100.0 * $annotated / $pins}]

# Totals by the timer's groups, in mW, from its own report
package require json
set json_path $::env(EARLY_POWER_REPORT).json
report_power -format json -digits 5 > $json_path
set handle [open $json_path]
set design [::json::json2dict [read $handle]]
close $handle
set report [open $::env(EARLY_POWER_REPORT) w]
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    set values ""
    foreach {key value} $design {
        if {[string equal -nocase $key $group]} { set values $value }
    }
    if {$values eq "" && [dict exists $design Design $group]} {
        set values [dict get $design Design $group]
    }
    if {$values eq ""} {
        close $report
        error "early_power: no $group power in the timer's report"
    }
    set line [format "%-14s" $group]
    foreach {key value} $values {
        append line [format " %s %8.3f" $key [expr {$value * 1e3}]]
        dict set groups $group $key $value
    }
    puts $report "$line mW"
}

# SRAM clock gates and their branch buffers, and the SRAMs, by instance
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {} / .} [get_full_name $inst]]
    if {[regexp {^sram_gate_|ram[0-9]*\.u_clock_gate\.|\.u_macro$} $name]} {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        puts $report [format "instance %-52s %-22s %8.4f mW" $name [get_property $inst ref_name] [expr {$total * 1e3}]]
    }
}
set macro_mw $::env(EARLY_POWER_MACRO_MW)
set total ""
dict for {key value} [dict get $groups Total] {
    if {[string match -nocase total* $key]} { set total $value }
}
if {$total eq ""} {
    error "early_power: no total in the timer's report"
}
set power [expr {$total * 1e3 + $macro_mw}]
puts $report [format "early_power: %.2f mW with %.2f mW of macro_mw, %.1f%% of %d pins annotated" $power $macro_mw $coverage $pins]
close $report
if {$coverage < 95.0} {
    error [format "early_power: only %.1f%% of the pins annotated, under 95%%" $coverage]
}
