# Scan insertion and stitching

# Flop swap
# Each plain flop becomes the scan flop of the same drive and flavour. The scan flops
# have QN only, so every chain inverts from one flop to the next.
set scan(flop_map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(clock_gates) {ICG*}
set scan(enable_pin) SE
set scan(input_pin) SI
set scan(output_pin) QN

# Chains
# Flops are ordered by clock domain, then along columns of the core that alternate up
# and down, and cut into chains of equal length. A chain that passes from one domain to
# the next gets a lockup latch on the clock of the flop before it. Once the clock trees
# stand, the chains are stitched again in the order of the tree's leaves, with the same
# lengths and rules, and the first order is kept apart as the placed one.
set scan(chains) 24
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(domains) {core_clk cfg_clk fab_clk}
set scan(column_width) 6.0
set scan(lockup_cell) DLLx1_ASAP7_75t_L
set scan(port_buffer) BUFx2_ASAP7_75t_L
set scan(sync_first_stage) {*meta_stage*}
set scan(placed_chain_file) scan_chains_placed.txt
set scan(chain_file) scan_chains.txt

# Scan enable tree
# The leaves drive 16 enable pins each. The levels above span most of the die, so they
# take a strong buffer.
set scan(enable_port) scan_en
set scan(enable_leaf_buffer) BUFx4_ASAP7_75t_L
set scan(enable_trunk_buffer) BUFx12f_ASAP7_75t_L
set scan(enable_fanout) 16
