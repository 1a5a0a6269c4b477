# Taps and power grid

source [file dirname [info script]]/load.tcl

read_db $results/1_floorplan.odb
source [file dirname [info script]]/kit_rules.tcl
set_wire_estimates

set block [ord::get_db_block]
set core [$block getCoreArea]

# Taps
# The ends of every row segment take a tap too, so the short rows in the SRAM channels
# are covered.
tapcell -distance $kit(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# Supply nets
add_global_connection -net $kit(power_net) -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $kit(ground_net) -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $kit(power_net) -ground $kit(ground_net)

# Strap offsets
# pdngen counts an offset from the core's lower left corner to the centre line of the
# first strap. It is set to the middle free track of a reservation period, read from the
# reserved tracks of the crossing layer (M7 for vertical straps, M6 for horizontal ones),
# and moved in by four periods so that the first strap clears the core edge.
proc strap_offset {crossing_layer origin} {
    set tracks [reserved_tracks $crossing_layer]
    set period [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set middle [expr {[lindex $tracks 0] + $period / 2}]
    set shift [expr {($middle - $origin) % $period}]
    return [expr {($shift + 4 * $period) / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}
set x_offset [strap_offset M7 [$core xMin]]
set y_offset [strap_offset M6 [$core yMin]]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
foreach layer $pdn(rail_layers) {
    add_pdn_stripe -grid core -layer $layer -width $pdn(rail_width) -followpins
}
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -pitch $pdn(m5_pitch) \
    -spacing [expr {$pdn(m5_pitch) / 2 - $pdn(m5_width)}] -offset $x_offset

# Second M5 set
# Where the settings give a shift, a second set of M5 straps at the same pitch starts
# with ground that far east of the first, so each net gets two straps a period and the
# M9 straps still stand over M5 straps of their own net.
if {[info exists pdn(m5_second_shift)]} {
    add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -pitch $pdn(m5_pitch) \
        -spacing [expr {$pdn(m5_pitch) / 2 - $pdn(m5_width)}] \
        -offset [expr {$x_offset + $pdn(m5_second_shift)}] -starts_with GROUND
}
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -pitch $pdn(m8_pitch) \
    -spacing [expr {$pdn(m8_pitch) / 2 - $pdn(m8_width)}] -offset $y_offset
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -pitch $pdn(m9_pitch) \
    -spacing [expr {$pdn(m9_pitch) / 2 - $pdn(m9_width)}] -offset $x_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -min_width_layers $rules(reserved_layers)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut_pitch)

# SRAM grid
# The SRAM supply pins are M4 bars across the macro, which the core M5 straps cross.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $pdn(macro_halo)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Checks and results
check_reserved_tracks pdn
check_supplies
write_db $results/2_pdn.odb
flow_finish pdn
