# 8K60 grade implementation constraints: functional clocks with scan_en left free

# Clocks
# cfg_clk is core_clk divided by two at its source, with rising edges aligned, so both
# are created on their ports and timed together.
create_clock -name core_clk -period 855 [get_ports core_clk]
create_clock -name cfg_clk -period 1710 [get_ports cfg_clk]
create_clock -name fab_clk -period 1250 [get_ports fab_clk]

set sdc_dir [file dirname [file dirname [info script]]]
source $sdc_dir/margins.sdc
source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc

# Scan enable
# scan_en stays free so that every clock gate passes edges and the shift paths behind
# the gates get hold repair. It is timed against each clock, like a scan port.
foreach clock {core_clk cfg_clk fab_clk} {
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$scan_edge($clock) -max $budget -add_delay [get_ports scan_en]
    set_input_delay {*}$scan_edge($clock) -min 0 -add_delay [get_ports scan_en]
}

# Scan paths between fab_clk and the core clocks
# With scan_en free, scan_en itself and the chain hops across lockup latches are the
# only paths between fab_clk and the other two clocks. Shift mode times them at
# sign-off, so here they are only bounded to one core_clk period, without hold.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks {core_clk cfg_clk}] 855
# Scan paths from fab_clk: no hold repair at speed
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks {core_clk cfg_clk}]
# Scan paths into fab_clk: bounded to one core_clk period
set_max_delay -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -to [get_clocks fab_clk] 855
# Scan paths into fab_clk: no hold repair at speed
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks fab_clk]
