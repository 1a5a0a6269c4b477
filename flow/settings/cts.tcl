# Clock trees

# Port buffers
set cts(port_buffer) BUFx2_ASAP7_75t_L

# Trees
# Every clock buffer is LVT. The core tree aims at 80 ps of skew at SS, within 350 ps of
# insertion, and the clock gates stay single ICGx1 cells, so the builder makes no copies.
set cts(clocks) {core_clk cfg_clk fab_clk}
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(max_skew) 80

# SRAM clocks
# The SRAMs' clock pins are taken off before the tree is built and joined to the
# register tree after it, each through a buffer of its own (see the tree stage).
set cts(sram_clock) core_clk
set cts(sram_clock_pin) clk
set cts(sram_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(sram_feed_candidates) 3
set cts(sram_feed_levels) 6
set cts(sram_buffer_delay_min) 25
set cts(sram_buffer_delay_max) 90

# The SRAM inputs need 50 ps of hold at every corner and have over 300 ps of setup slack
# at SS, so the tree aims the SRAM clocks this much ahead of the registers' mean at SS,
# on placement estimates. That covers the worst unrepaired SRAM input hold at FF (-21 ps)
# with the repair margin, and gives the read paths the same time. Routed, the lead comes
# out 15 to 25 ps larger.
set cts(sram_clock_lead) 50

# Insertion match
# cfg_clk's registers may lag or lead core_clk's by this much at SS before its root
# gets delay buffers.
set cts(match_tolerance) 25
set cts(delay_buffer) BUFx2_ASAP7_75t_L

# Repair after the tree
# The hold margin covers the flow's own timing against sign-off's, which read 2.2 ps
# apart at FF on the same layout, with a few ps left for flat timing in the parent. The
# kit's delay cells are barred with the other narrow cells and are freed for hold repair
# alone.
set cts(setup_margin) 5
set cts(hold_margin) 5
set cts(hold_buffer_percent) 10
set cts(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
