# Power of each register and clock gate from its clock pin alone, on a sign-off run's power
# session inputs: the same libraries, layout, parasitics, loads and workload activity, with
# the activity of every other pin of those cells set to zero

set run $::env(POWER_RUN)
set out $::env(POWER_CLOCK_PINS)

# The run's own library list, from its power script
set script [open $run/power/power.tcl]
regexp -line {^set ::so::libs (.*)$} [read $script] line libraries
close $script
foreach lib [subst $libraries] {
    read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# Registers and gates
set sequential {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} {
        lappend sequential $inst
    }
}

# Data pins quiet
foreach inst $sequential {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} continue
        if {[lsearch -exact {CLK} [get_property $pin lib_pin_name]] >= 0} continue
        sta::set_power_pin_activity $pin 0 0
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        sta::set_power_pin_activity $pin 0 0
    }
}

set table [open $out w]
puts $table "instance\tcell\tclock_pin_internal_w"
foreach inst $sequential {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $internal] \t]
}
close $table
puts "clock pins: [llength $sequential] registers and gates"
