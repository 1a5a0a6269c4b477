# Kit selection

set kit(vt_tags) {L SL}
set kit(vt_names) {LVT SLVT}
set kit(srams) {fakeram7_256x256 fakeram_256x128 fakeram7_128x64}
set kit(site) asap7sc7p5t
set kit(row_height) 0.27
set kit(site_width) 0.054
set kit(tap_cell) TAPCELL_ASAP7_75t_L
set kit(tap_distance) 25
set kit(power_net) VDD
set kit(ground_net) VSS
