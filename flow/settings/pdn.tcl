# Power grid

# Rails
set pdn(rail_layers) {M1 M2}
set pdn(rail_width) 0.018

# Straps
# Each via stack from M5 to M8 passes M6 and M7 between two reserved tracks, on the
# middle free track of each. Its pads take the size of the crossing, so the M8 straps
# stay 0.2 um wide, and every pitch is a whole number of reservation periods. The M9
# straps stand over the M5 straps of their own net, which keeps the M8 runs short.
set pdn(m5_width) 0.12
set pdn(m5_pitch) 10.24
set pdn(m8_width) 0.2
set pdn(m8_pitch) 5.12
set pdn(m9_width) 1.6
set pdn(m9_pitch) 10.24

# Via arrays
# pdngen's default M8 to M9 arrays break the deck's spacing.
set pdn(m8_m9_cut_pitch) 0.114

# Supply pins
set pdn(pin_layer) M9

# SRAM connection
set pdn(macro_halo) 2.16
