# Floorplan

# Outline
# The core is sized from the netlist, so that standard cells and SRAMs fill this share
# of it.
set floorplan(utilization) 0.52
set floorplan(aspect) 2.0
set floorplan(core_margin) 2.16

# Scan flops, the scan enable tree and placement repair add area after the floorplan,
# and the placed design may take up to this share of the core.
set floorplan(placed_utilization_max) 0.62

# SRAMs
# Groups stand west to east along the south edge. Each SRAM keeps a channel at its pin
# edge, and the set store SRAMs share one column at the east end of the row.
set floorplan(pin_channel) 12.0
set floorplan(halo) 2.16
set floorplan(east_margin_min) 8.0
set floorplan(macro_groups) {
    statistics fakeram7_256x256 row west {*stat_ram0* *stat_ram1*}
    table fakeram_256x128 row west {*cand_ram0* *cand_ram1* *cand_ram2* *cand_ram3* *luma_set_ram*}
    set_store fakeram7_128x64 column west {*chroma_set_ram* *fixed_ram* *class_map_ram*}
}

# Pass-through band and fences
# The band over the SRAM row stays free of macros for the 513 pass-through wires.
set floorplan(band_min) 55.0
set floorplan(fence_depth) 15.0
set floorplan(fences) {
    pass_through_in west {*u_pass_through?west_valid* *u_pass_through?west_data*}
    pass_through_out east {*u_pass_through?east_valid* *u_pass_through?east_data*}
}

# Soft blockages
# Channels narrower than this between SRAMs, or between an SRAM and the core edge, get a
# soft blockage so that global placement leaves them to the SRAM pins' wiring.
set floorplan(soft_channel_max) 20.0

# Pins
# Each group fills its span of one edge in the order listed, bus bits ascending, so the
# pass-through bit n leaves the east edge at the height where it enters the west edge.
# Pins take every second track of their layers.
set floorplan(pin_track_step) 2
set floorplan(facing_pins) {pt_in_valid pt_out_valid pt_in_data pt_out_data}
set floorplan(pin_groups) {
    west {M4 M6} south {stat_valid stat_ready stat_last stat_data[*]}
    west {M4 M6} band {pt_in_valid pt_in_data[*]}
    east {M4 M6} band {pt_out_valid pt_out_data[*]}
    east {M4 M6} south {dec_valid dec_ready dec_data[*]}
    north {M5 M7} all {scan_in[*] axi_aw* axi_w* axi_b* cfg_clk cfg_rst_n core_clk core_rst_n scan_en fab_clk fab_rst_n axi_ar* axi_r* scan_out[*]}
}
