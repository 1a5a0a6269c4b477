#!/usr/bin/env python3
"""Before and after pictures of a metal-only change, drawn with KLayout from the two DEFs.

The window is the area of the wire that changed. Before: the touched nets' wire in release
1.3. After: their wire in the change, with the spares that the edit list uses marked.
"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import picture_eco as picture

parser = argparse.ArgumentParser()
parser.add_argument("--base-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--edits", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

used = set()
for line in open(args.edits):
    words = line.split("#", 1)[0].split()
    if words and words[0] == "connect":
        used.add(words[1])

base, base_top = picture.read_layout(args.base_def, args.lef)
eco, eco_top = picture.read_layout(args.eco_def, args.lef)
changed, wiring = picture.changed_routing(args.base_def, args.eco_def, eco.dbu)
if not changed:
    picture.fail(f"no net of {args.eco_def} is routed differently from {args.base_def}")
base_cells = picture.placed_cells(base, base_top)
eco_cells = picture.placed_cells(eco, eco_top)
if base_cells.keys() != eco_cells.keys():
    picture.fail("the two layouts hold different cells")
edited = [eco_cells[name] for name in sorted(used) if name in eco_cells]
if len(edited) != len(used):
    picture.fail(f"{len(used) - len(edited)} cells of the edit list are not in {args.eco_def}")
window = picture.picture_window(eco_top.dbbox(), edited + [wiring])
print(f"picture_metal: {len(changed)} nets changed, {len(edited)} cells edited, window {window}")

wires_line = (f"{picture.counted(len(changed), 'net')} touched", picture.WIRES)
cells_line = (f"{picture.counted(len(edited), 'cell')} rewired, none moved", picture.ADDED)

cells = picture.box_layer(base, base_top, 1000, base_cells.values())
wires = picture.wire_layer(base, base_top, 1002, changed)
legend = picture.add_legend(base, base_top, window, args.width, [("release 1.3", picture.TITLE), wires_line])
picture.write_picture(base, base_top, [(cells, picture.CELLS, picture.CELL_EDGES),
                                       (wires, picture.WIRES, picture.WIRES)] + legend, window, args.width, args.before)

cells = picture.box_layer(eco, eco_top, 1000, eco_cells.values())
wires = picture.wire_layer(eco, eco_top, 1002, changed)
marked = picture.box_layer(eco, eco_top, 1001, picture.marks(edited, window, args.width))
legend = picture.add_legend(eco, eco_top, window, args.width,
                            [("release 1.4", picture.TITLE), wires_line, cells_line])
picture.write_picture(eco, eco_top, [(cells, picture.CELLS, picture.CELL_EDGES), (wires, picture.WIRES, picture.WIRES),
                                     (marked, picture.ADDED, picture.ADDED)] + legend, window, args.width, args.after)
