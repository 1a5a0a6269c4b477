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
set cts(sram_buffers) {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(sram_feed_candidates) 3

# Insertion match
# cfg_clk's registers may lag or lead core_clk's by this much at SS before its root
# gets delay buffers.
set cts(match_tolerance) 25
set cts(delay_buffer) BUFx2_ASAP7_75t_L

# Repair after the tree
# The SRAM inputs need about 50 ps of hold at every corner, which the repair reads from
# the SRAM views. The margin covers the difference between the flow's own timing and a
# flat timing of the block in its parent. The scan hops between flops of unlike clock
# branches take most of the hold buffers, about a third of the flop count.
set cts(setup_margin) 5
set cts(hold_margin) 10
set cts(hold_buffer_percent) 30
