#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# Starting utilization of the floorplan: standard cells and SRAMs over the core area

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from common import FLOORPLAN_DB, argument, finish, fail, main
from layout import Layout

CHECK = "floorplan_utilization"
TARGET = 0.52

# The core is a whole number of rows and sites, so the figure may land this far off
# the target and still be the specification's 52%.
TOLERANCE = 0.005


def run():
    path = argument(1, FLOORPLAN_DB)
    layout = Layout(CHECK, path)
    core = layout.block.getCoreArea()
    core_area = layout.um(core.dx()) * layout.um(core.dy())
    if core_area <= 0:
        fail(CHECK, f"cannot run: {path} has no core area")

    cell_area = 0.0
    sram_area = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        area = layout.um(master.getWidth()) * layout.um(master.getHeight())
        if master.isBlock():
            sram_area += area
        elif not layout.is_physical(master):
            cell_area += area
    if cell_area == 0 or sram_area == 0:
        fail(CHECK, f"cannot run: {path} lacks standard cells or SRAMs")

    utilization = (cell_area + sram_area) / core_area
    text = (f"{utilization:.2%} ({cell_area:.0f} um2 of cells and {sram_area:.0f} um2 of SRAM "
            f"in {core_area:.0f} um2 of core), target {TARGET:.0%} within {TOLERANCE:.1%}")
    finish(CHECK, "PASS" if abs(utilization - TARGET) <= TOLERANCE else "FAIL", text)


main(CHECK, run)
