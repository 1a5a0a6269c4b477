#!/usr/bin/env python3
"""Which of the die's DRC windows under the touched nets the sign-off runs' draws checked.

Each draw of the sign-off command's drc check leaves its windows as windowN.gds in its
drc folder, clipped with a margin, and some layers of it span the die. The die is split
into windows of about 10 um (29 by 15 on this die), and a window GDS is taken as the
window that holds the centre of the overlap of its clipped layers' extents. A touched net's bounding box covers its pins and its wire in the
change's DEF.
"""

import argparse
import math
import os
import re
import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../base/trial"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from deftext import connections, entries, read_lines
from wires import shapes

TILE = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--touched", required=True)
parser.add_argument("--draw", action="append", required=True, help="SEED=FOLDER of a drc check's output")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = read_lines(args.def_file)
die = next((line for line in lines if line.startswith("DIEAREA")), None)
if die is None:
    sys.exit(f"drc_windows: no DIEAREA in {args.def_file}")
corners = [int(value) / 1000.0 for value in re.findall(r"-?\d+", die)]
columns = math.ceil((corners[2] - corners[0]) / TILE)
rows = math.ceil((corners[3] - corners[1]) / TILE)
width = (corners[2] - corners[0]) / columns
height = (corners[3] - corners[1]) / rows
die_area = (corners[2] - corners[0]) * (corners[3] - corners[1])


def tile_of(x, y):
    return (min(columns - 1, max(0, math.floor(x / width))), min(rows - 1, max(0, math.floor(y / height))))


places = {}
for name, entry in entries(lines, "COMPONENTS").items():
    match = re.search(r"\( (-?\d+) (-?\d+) \)", " ".join(entry))
    if match:
        places[name] = (int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0)
nets = entries(lines, "NETS")

# Tiles under each touched net's bounding box
wanted = {}
for name in (line.strip() for line in open(args.touched) if line.strip()):
    if name not in nets:
        sys.exit(f"drc_windows: net {name} is not in {args.def_file}")
    points = [places[inst] for inst, _ in connections(nets[name]) if inst in places]
    segments, vias, patches = shapes(nets[name])
    points += [(x / 1000.0, y / 1000.0) for _, x0, y0, x1, y1 in segments for x, y in ((x0, y0), (x1, y1))]
    points += [(x / 1000.0, y / 1000.0) for _, x, y in vias]
    if len(points) < 2:
        continue
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    low, high = tile_of(min(xs), min(ys)), tile_of(max(xs), max(ys))
    for column in range(low[0], high[0] + 1):
        for row in range(low[1], high[1] + 1):
            wanted.setdefault((column, row), []).append(name)

# Tiles each draw checked
checked = {}
for entry in args.draw:
    seed, folder = entry.split("=", 1)
    files = sorted(name for name in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", name))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    for name in files:
        layout = db.Layout()
        layout.read(os.path.join(folder, name))
        top = layout.top_cell()
        boxes = [top.bbox_per_layer(index).to_dtype(layout.dbu) for index in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty() and box.area() < 0.5 * die_area]
        if not boxes:
            sys.exit(f"drc_windows: {name} in {folder} holds no clipped shape")
        left, bottom = max(box.left for box in boxes), max(box.bottom for box in boxes)
        right, top_edge = min(box.right for box in boxes), min(box.top for box in boxes)
        checked.setdefault(tile_of((left + right) / 2, (bottom + top_edge) / 2), []).append(seed)

report = [f"# windows of {width:.3f} x {height:.3f} um under the touched nets' bounding boxes ({len(wanted)}), "
          f"and the draws that checked each; {len(checked)} windows checked in all",
          f"{'window corner (um)':<18} {'draws':<20} nets"]
missed = []
for tile in sorted(wanted):
    draws = sorted(set(checked.get(tile, [])), key=str)
    if not draws:
        missed.append(tile)
    report.append(f"{tile[0] * width:6.1f}, {tile[1] * height:6.1f}    {','.join(draws) or 'none':<20} "
                  f"{len(wanted[tile])}")
report.append(f"drc_windows: {len(wanted) - len(missed)} of {len(wanted)} windows checked by {len(args.draw)} draws; "
              f"not checked: {', '.join(f'({c * width:.1f}, {r * height:.1f})' for c, r in missed) or 'none'}")
with open(args.out, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
