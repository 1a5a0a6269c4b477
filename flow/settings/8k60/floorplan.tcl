# Floorplan of the 8K60 grade

# Outline
# Release 1.0's core of 520 rows of 5,200 sites, so pins and outline stay where the chip
# expects them.
set floorplan(core_rows) 520
set floorplan(core_sites) 5200
