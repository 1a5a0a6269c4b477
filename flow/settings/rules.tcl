# Product manufacturability rules

# Placement padding
set rules(padding_min_signal_pins) 5
set rules(padding_sites) 1

# Reserved chip routing tracks
# Track 0 of each layer's preferred grid is reserved, then every fourth one.
set rules(reserved_layers) {M6 M7}
set rules(reserved_every) 4
set rules(reserved_first) 0

# Routing layers
set rules(signal_layers) {M1 M2 M3 M4 M5 M6 M7}
set rules(route_bottom) M2
set rules(route_top) M7

# Clock trunks
# Trunks keep minimum width, because the kit allows only 0.032, 0.16 um and wider on M6
# and M7, and take double spacing. The tree stage gives the rule to the nets from each
# root to the last buffer level and keeps them on the trunk layers, and the leaf nets
# between the leaf layers.
set rules(trunk_layers) {M6 M7}
set rules(trunk_rule) clock_trunk
set rules(trunk_spacing) {M6 0.064 M7 0.064}
set rules(leaf_bottom) M2
set rules(leaf_top) M5

# The trunks' pin access runs down to M1, so a share of their wire stays below M6.
set rules(trunk_share_min) 0.90

# Threshold mix
set rules(slvt_share_max) 28.0
