# Placement

# Global placement
# Cells take about 0.57 of the area that the SRAMs, their halos and the soft blockages
# leave free. The target sits above that with room for the padding that detailed
# placement adds beside every cell with five or more signal pins.
set place(density) 0.62

# Repair
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

# Reports
set place(path_count) 20
