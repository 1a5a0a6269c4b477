# Synthesis of haarlem_alf: gatesyn tools/synth.tcl [-files F] [-out DIR] [-lanes N] [-threads N] [-sdc F]
#     [-sdc-dirs {DIR ...}]

set options [dict create -files rtl/files.f -out build/synth/lanes12 -lanes 12 -threads 4 -sdc constraints/flow.sdc \
    -sdc-dirs /opt/signoff]
foreach {name value} $argv {
    if {![dict exists $options $name]} { error "unknown option $name" }
    dict set options $name $value
}
set out [dict get $options -out]
file mkdir $out
set start [clock milliseconds]
set_thread_count [dict get $options -threads]

# Libraries
# LVT comes first, so flops and clock buffers are LVT. SLVT logic is there for the paths
# that need it; its flops are left out. The SRAM views come last, since the first file
# sets the units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach group {SEQ_LVT INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_2*.lib*]
}
lappend libraries $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib
read_liberty {*}$libraries

# Cells kept out
# The flow swaps every flop for its SDF twin after the floorplan, so flops without one
# (DFFHQx4, DFFLQx4, DFFASRHQNx1) are barred, as are the scan flops themselves. The
# small *xp* and *x1p* cells are barred to ease routing, as the platform does for layout.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources
set files {}
set includes {}
set list_file [dict get $options -files]
foreach line [split [read [set channel [open $list_file]]] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes -include [string trimright $folder +]
    } else {
        lappend files $line
    }
}
close $channel
read_rtl -top haarlem_alf -parameter LANES=[dict get $options -lanes] {*}$includes {*}$files

# Registers
# Every register keeps its name and stays apart from equal ones, so the sign-off RTL
# check can pair them and the term copies of the lane groups are not merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n cfg_rst_n fab_rst_n}

# Constraints
# The SDC may source files from each folder of -sdc-dirs, besides its own. Release 1.5
# adds the constraints folder, so that its grade SDC's port budgets and margins are read.
set read_dirs {}
foreach dir [dict get $options -sdc-dirs] {
    lappend read_dirs -read_dir [file normalize $dir]
}
read_sdc {*}$read_dirs [dict get $options -sdc]

# Synthesis margin
# Placement adds wire delay, scan muxes and padding spread that the estimate here does
# not see, about 40 ps on the lane adders, so the core clock is built 60 ps inside its
# uncertainty. The margin lives only in this script, never in the SDC.
set_clock_uncertainty -setup [expr {28 + 60}] [get_clocks core_clk]

# Revision cells
# Both tie cells of every revision bit stay, the idle one without a load, and the bit's
# net keeps its name and its reader, so the bit can be moved to the other cell in metal
# alone. A block without revision cells is built as before.
set revision_cells [get_cells -quiet *.rev_tie_*]
if {[llength $revision_cells] > 0} {
    set_dont_touch $revision_cells
    set_dont_touch [get_nets *.rev_bit_*.tie_*]
}

# Build
synthesize -stages $out/stages

# Revision cells kept
set kept [llength [get_cells -quiet *.rev_tie_*]]
if {$kept != [llength $revision_cells]} {
    error "$kept revision cells in the netlist, [llength $revision_cells] expected"
}

# Term copies
# Every group of four lanes must keep its own copy of the 20-bit term register. The run
# stops before the netlist is written if synthesis merged any of them.
set expected [expr {20 * (([dict get $options -lanes] + 3) / 4)}]
set copies 0
foreach cell [get_cells -quiet *g_term*term_copy*] {
    if {[string match *DFF* [get_property $cell ref_name]]} { incr copies }
}
if {$copies != $expected} {
    error "$copies term copy flops in the netlist, $expected expected"
}

write_netlist $out/haarlem_alf.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

set counts [dict create cells 0 macros 0 slvt 0 flops 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set kind [expr {[get_property $cell is_macro] ? "macros" : "cells"}]
    dict incr counts $kind
    dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
    set master [get_property $cell ref_name]
    if {[string match *_SL $master]} { dict incr counts slvt }
    if {[string match DFF* $master]} { dict incr counts flops }
}
set estimate 1e30
foreach {- slack} [regexp -all -inline {slack (-?[0-9.]+)} [read [set channel [open $out/estimate.txt]]]] {
    set estimate [expr {min($estimate, $slack)}]
}
close $channel

set summary [open $out/summary.txt w]
puts $summary "lanes            [dict get $options -lanes]"
puts $summary "std_cells        [dict get $counts cells]"
puts $summary "flops            [dict get $counts flops]"
puts $summary "term_copy_flops  $copies"
puts $summary "slvt_cells       [dict get $counts slvt]"
puts $summary "cell_area_um2    [format %.1f [dict get $area cells]]"
puts $summary "macros           [dict get $counts macros]"
puts $summary "macro_area_um2   [format %.1f [dict get $area macros]]"
puts $summary "worst_slack_ps   [format %.1f [worst_slack -max]] (ideal clocks, wires by fan-out)"
puts $summary "estimate_ps      [format %.1f $estimate] (layout estimate, as FLOW-040)"
puts $summary "seconds          [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]"
close $summary
