# 8K60 grade, functional mode, clocks at speed

# Clocks
# cfg_clk is core_clk divided by two at its source, with rising edges aligned, so both
# are created on their ports and timed together. fab_clk shares no functional path with
# either of them.
create_clock -name core_clk -period 855 [get_ports core_clk]
create_clock -name cfg_clk -period 1710 [get_ports cfg_clk]
create_clock -name fab_clk -period 1250 [get_ports fab_clk]

# Scan off
# The system holds scan_en low in operation, which selects the functional data of every
# scan flop and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Scan hops
# With scan_en held low the timer still keeps the scan flops' unconditioned SI check, so
# a chain hop across a lockup latch would be timed between fab_clk and the core clocks.
# The SI checks are disabled here because shift mode times every hop.
set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]

# Margins, port budgets and scan ports as in release 1.0
set sdc_dir [file dirname [file dirname [info script]]]
source $sdc_dir/margins.sdc
source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc
