#!/usr/bin/env python3
"""Wire, vias and patches by layer against the base, and the masks that differ.

Cells and their places are the frozen check's, so a mask can only differ by the nets' own
shapes. A via counts on its cut layer and on the two metal layers of its enclosures, so a
metal mask is taken as changed where a via under or over it changed, even if the new
enclosure lies inside an existing shape.
"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../base/trial"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from deftext import entries, read_lines
from wires import covered, shapes

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

CUTS = {"VIA12": ("V1", "M1", "M2"), "VIA23": ("V2", "M2", "M3"), "VIA34": ("V3", "M3", "M4"),
        "VIA45": ("V4", "M4", "M5"), "VIA56": ("V5", "M5", "M6"), "VIA67": ("V6", "M6", "M7"),
        "VIA78": ("V7", "M7", "M8"), "VIA89": ("V8", "M8", "M9")}
LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

base = entries(read_lines(args.base), "NETS")
final = entries(read_lines(args.final), "NETS")
count = {layer: {"segments": [0, 0], "vias": [0, 0], "patches": [0, 0], "length": [0, 0]} for layer in LAYERS}
changed_nets = 0
for name in set(base) | set(final):
    old = "".join(base.get(name, []))
    new = "".join(final.get(name, []))
    if old == new:
        continue
    changed_nets += 1
    old_shapes = shapes(base.get(name, [])) if name in base else (set(), set(), set())
    new_shapes = shapes(final.get(name, [])) if name in final else (set(), set(), set())
    for side, (first, second) in enumerate(((new_shapes, old_shapes), (old_shapes, new_shapes))):
        # A segment that the other side covers with its own collinear segments is the same
        # metal written in other pieces, so it changes no mask.
        for segment in first[0] - second[0]:
            if covered(segment, second[0]):
                continue
            count[segment[0]]["segments"][side] += 1
            count[segment[0]]["length"][side] += segment[3] - segment[1] + segment[4] - segment[2]
        for via in first[1] - second[1]:
            if via[0] not in CUTS:
                sys.exit(f"masks: via {via[0]} is not known")
            for layer in CUTS[via[0]]:
                count[layer]["vias"][side] += 1
        for patch in first[2] - second[2]:
            count[patch[0]]["patches"][side] += 1

lines = [f"# shapes of {args.final} against {args.base}, over the {changed_nets} nets whose entries differ",
         "# a via counts on its cut and on both enclosing metals; + added, - removed, wire in um",
         f"{'layer':<6} {'wire +':>9} {'wire -':>9} {'segments +/-':>13} {'vias +/-':>10} {'patches +/-':>12}  mask"]
changed_masks = []
for layer in LAYERS:
    entry = count[layer]
    moved = any(value for pair in entry.values() for value in pair)
    if moved:
        changed_masks.append(layer)
    lines.append(f"{layer:<6} {entry['length'][0] / 1000:9.2f} {entry['length'][1] / 1000:9.2f} "
                 f"{entry['segments'][0]:>6}/{entry['segments'][1]:<6} {entry['vias'][0]:>4}/{entry['vias'][1]:<5} "
                 f"{entry['patches'][0]:>5}/{entry['patches'][1]:<6}  {'changed' if moved else 'unchanged'}")
lines.append(f"masks changed: {len(changed_masks)} ({', '.join(changed_masks) or 'none'})")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
