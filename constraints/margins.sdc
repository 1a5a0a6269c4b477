# Uncertainty and on-chip variation

# Clock uncertainty
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 57 [get_clocks cfg_clk]
set_clock_uncertainty -setup 38 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk fab_clk}]

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs
# The SRAM views exist only at the typical corner, so their arcs carry 10% instead of 5%
# to cover the slow and fast corners they do not have.
foreach sram {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}
