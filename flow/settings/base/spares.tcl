# Spare cells and revision cells of the ECO-ready base

# Spare groups
# Created after global placement, each group in two abutting rows at a place chosen so
# that every register outside the SRAM pin channels has a group within spares(reach) um,
# Manhattan. Groups are chosen for a reach 4 um inside that, since detailed placement
# still moves the registers.
set spares(enable) 1
set spares(prefix) spare_
set spares(reach) 25.0
set spares(reach_margin) 4.0
set spares(lattice) 5.0

# Cell mix of one group, as name, master and count
set spares(mix) {
    inv   INVx1_ASAP7_75t_L    2
    buf   BUFx2_ASAP7_75t_L    1
    nand2 NAND2x1_ASAP7_75t_L  2
    nor2  NOR2x1_ASAP7_75t_L   2
    aoi21 AOI21x1_ASAP7_75t_L  1
    oai21 OAI21x1_ASAP7_75t_L  1
    aoi22 AOI22x1_ASAP7_75t_L  1
    oai22 OAI22x1_ASAP7_75t_L  1
    xor2  XOR2x1_ASAP7_75t_L   1
    xnor2 XNOR2x1_ASAP7_75t_L  1
    hold  HB2xp67_ASAP7_75t_L  2
    flop  SDFHx1_ASAP7_75t_L   2
}

# Tie cells of a group
# One tie-low and one tie-high cell drive every input of the group's spares, about 17 pins
# each.
set spares(tie_low) TIELOx1_ASAP7_75t_L
set spares(tie_high) TIEHIx1_ASAP7_75t_L

# Spare share of the placed cells
set spares(share_min) 0.005
set spares(share_max) 0.03

# Revision cells
# Each bit of the ID register's revision field is a tie-high and a tie-low cell side by
# side, from the RTL. Their leaf names start with this prefix, and the spare stage fixes
# each pair next to the logic that reads it.
set spares(revision_prefix) rev_tie_
set spares(revision_cells) 16

# Group rows
# Cells as kind:index, west to east, south row first. The AOI22, OAI22 and flops have
# five signal pins and are padded, so they stand inside the second row.
set spares(rows) {
    {tie_lo inv:0 inv:1 buf:0 nand2:0 nand2:1 nor2:0 nor2:1 aoi21:0 oai21:0 xor2:0 xnor2:0 hold:0}
    {tie_hi aoi22:0 oai22:0 flop:0 flop:1 hold:1}
}

# Spare flop clocks
# A group's flops take the clock of most registers within its reach.
set spares(clocks) {core_clk cfg_clk}
