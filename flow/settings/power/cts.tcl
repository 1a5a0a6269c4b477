# Clock trees of release 1.5

# Gated SRAM clocks
# Every SRAM's clock passes a gate of its own in its wrapper. The tree stage takes each
# gate's branch off the register tree through a drive buffer beside the feed's driver,
# runs it as a trunk net, through a repeater of the same size half way, to a small buffer
# ahead of the gate, and adds a buffer between gate and macro; feed buffer, gate and
# output buffer stand in a row this far north of the SRAM's halo and this far apart.
set cts(sram_gates) 1
set cts(sram_gate_rise) 0.54
set cts(sram_gate_offset) 1.5
set cts(sram_gate_drive_buffer) BUFx12f_ASAP7_75t_L
set cts(sram_gate_feed_buffer) BUFx4_ASAP7_75t_L

# The output buffer drives the macro's 25 fF clock pin. Every tree size is tried, and a
# pair of feed and size whose slew at the pin at SS passes this bound is dropped (the
# specification's clock-pin slew limit is 60 ps, which sign-off reads at TT; the bound
# holds it at SS). On release 1.5's layouts every BUFx4 pair came out over it.
set cts(sram_gate_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(sram_gate_slew_max) 60

# The drive buffer, the branch, the feed buffer and the gate add their own delay ahead of
# the output buffer, so the feed may arrive this much earlier than the SRAM pin's target.
set cts(sram_gate_delay_min) 60
set cts(sram_gate_delay_max) 220
