# Clock trees of release 1.5

# Gated SRAM clocks
# Every SRAM's clock passes a gate of its own in its wrapper. The tree stage feeds each
# gate from the register tree and adds a buffer between gate and macro, with the gate a
# little west of the buffer, both this far north of the SRAM row's halo.
set cts(sram_gates) 1
set cts(sram_gate_rise) 0.54
set cts(sram_gate_offset) 1.5

# The gate adds its own delay ahead of the buffer, about 40 ps at SS with a buffer's
# input as its load, so the feed may arrive that much earlier.
set cts(sram_gate_delay_min) 45
set cts(sram_gate_delay_max) 180
