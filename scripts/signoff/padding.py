#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# Placement padding beside every cell with five or more signal pins

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from common import FINAL_DEF, argument, finish, fail, main
from layout import Layout

CHECK = "padding"


def run():
    path = argument(1, FINAL_DEF)
    layout = Layout(CHECK, path)
    min_pins = int(layout.setting("rules(padding_min_signal_pins)"))
    sites = int(layout.setting("rules(padding_sites)"))
    rows = layout.block.getRows()
    if not rows:
        fail(CHECK, f"cannot run: {path} has no rows")
    site_width = rows[0].getSite().getWidth()

    # Fill and decap cells go into the padding after routing and have no pins to
    # reach, so only the other cells count as neighbours.
    by_row = {}
    padded = 0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        if not inst.isPlaced():
            fail(CHECK, f"cannot run: {inst.getName()} is not placed")
        is_padded = layout.signal_pins(master) >= min_pins
        padded += is_padded
        box = inst.getBBox()
        by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), is_padded, inst.getName()))
    if padded == 0:
        fail(CHECK, f"cannot run: no cell has {min_pins} or more signal pins")

    need = sites * site_width
    violations = 0
    for y, cells in sorted(by_row.items()):
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if not (left[2] or right[2]):
                continue
            gap = right[0] - left[1]
            if gap < need:
                violations += 1
                if violations <= 5:
                    print(f"{CHECK}: {left[3]} and {right[3]} are {gap / site_width:g} sites apart "
                          f"at ({layout.um(left[1]):g}, {layout.um(y):g}) um")
    text = f"{violations} padding violations, {padded} cells need {sites} free site on each side"
    finish(CHECK, "PASS" if violations == 0 else "FAIL", text)


main(CHECK, run)
