# Clock trees and repair of the 8K60 grade

# Shared input port buffers
# Hold repair leaves the buffer of an input port whose fanout reaches several registers as
# it is, and pads the load that misses.
set cts(hold_keep_port_buffers) 1

# Clock gate copies
# The u_cost and u_cand_table gates each clock 24 to 30 registers spread over some 80 x 35
# um, so a single gate stands at their common middle, and in release 1.0 the units' gates
# stacked there with their trunks (44 edges over capacity in one 5.7 um bin). The tree
# builder's own copies came to none on the grade's first placement, so the tree stage
# copies these gates itself, one copy for every 25 um of register spread, with at least 6
# registers a copy.
set cts(gate_copy_units) {u_cost.* u_cand_table.*}
set cts(gate_copy_span) 25.0
set cts(gate_copy_min_sinks) 6

# Port buffers
# On the grade's first layouts setup repair took out the repeater behind stat_last, which
# placement had put there before the port buffers, so the port met logic directly. The
# repeaters behind the ports are kept from the tree stage on.
set cts(keep_port_buffers) 1

# Hold margin
# On the grade's first layouts the flow's hold slack at FF read 3.8 ps better than the
# sign-off command's (+5.2 against +1.4 ps, at an input port), so the grade's repair
# aims 8 ps past the uncertainty instead of 5.
set cts(hold_margin) 8

# Clock gate places
# The gates of the copied units keep the places that placement and the copies gave them
# while the trees are built, so none is moved onto an SRAM's halo and from there into a
# pin channel.
set cts(hold_gate_places) 1
