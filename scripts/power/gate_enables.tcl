# Setup slack at SS and hold slack at FF of every SRAM clock gate's enable, on the final
# layout's extraction (release 1.5), in ps

set flow_corners {slow fast}
source [file dirname [info script]]/../../flow/load.tcl

read_db $results/12_finish.odb
source [file dirname [info script]]/../../flow/kit_rules.tcl
set ::clock_tree_built 1
read_flow_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(GATE_ENABLES_SLOW_SPEF)
read_spef -corner fast $::env(GATE_ENABLES_FAST_SPEF)

set block [ord::get_db_block]
set channel [open $::env(GATE_ENABLES_REPORT) w]
puts $channel [format "%-48s %10s %10s  %s" gate setup_ss hold_ff "worst setup startpoint"]
set gates 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {ram[0-9]*\.u_clock_gate\.u_icg$} $name]} continue
    set pin [get_pins $name/ENA]
    set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1] 0]
    if {$setup eq "" || $hold eq ""} {
        close $channel
        error "gate_enables: no timed path to $name/ENA"
    }
    puts $channel [format "%-48s %10.1f %10.1f  %s" $name [get_property $setup slack] \
        [get_property $hold slack] [get_full_name [get_property $setup startpoint]]]
    incr gates
}
if {$gates != 10} {
    close $channel
    error "gate_enables: $gates SRAM clock gates found, not 10"
}
puts $channel "gate_enables: $gates SRAM clock gates"
close $channel
