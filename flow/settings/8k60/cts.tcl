# Clock trees and repair of the 8K60 grade

# Clock gate copies
# The u_cost and u_cand_table gates each clock 24 to 30 registers spread over some 80 x 35
# um, so a single gate stands at their common middle, and in release 1.0 the units' gates
# stacked there with their trunks (44 edges over capacity in one 5.7 um bin). The tree
# builder may copy a gate for each group of nearby registers instead.
set cts(gate_copies) 1

# Shared input port buffers
# Hold repair leaves the buffer of an input port with several loads as it is, and pads
# the load that misses.
set cts(hold_keep_port_buffers) 1
