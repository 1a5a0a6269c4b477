# Scan shift mode

# Clocks
# The tester drives all three clock ports at 5.0 ns from one source, so the clocks are
# timed together here, also across the lockup latches between domains.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
create_clock -name fab_clk -period 5000 [get_ports fab_clk]

# Scan on
# scan_en is held high for the whole shift, which selects the chains and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]

set sdc_dir [file dirname [info script]]
source $sdc_dir/margins.sdc
source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc
