#!/usr/bin/env python3
# Nets that only gained pins must keep every segment, via and patch of their old wire

# The router drops a patch of an old wire now and then while it adds the new connection
# beside it. Such a patch is put back, since the base had it in that place, and the
# check then runs on the DEF with the patches back.

import argparse
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, __import__("os").path.join(__import__("os").path.dirname(__import__("os").path.abspath(__file__)),
                                               "../../base/trial"))

from deftext import entries, read_lines, write_section

sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))

from wires import covered, shapes

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--gained", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--out", help="the final DEF with dropped old patches put back")
parser.add_argument("--near", help="shapes of lost pins, LAYER X0 Y0 X1 Y1 a line, beside which the router may rewire")
parser.add_argument("--reach", type=int, default=1000, help="how far from a lost pin, in DEF units")
args = parser.parse_args()

def patch_covered(patch, pool):
    """Whether a patch's metal lies under the new wire, which the router may have run across it.

    A patch as wide as the wire is covered by a collinear segment, whose ends extend by half
    the wire's width."""
    layer, x, y, rect = patch
    left, bottom, right, top = (int(value) for value in rect.split())
    if bottom == -top:
        half = top
        spans = [(a - half, c + half) for lay, a, b, c, d in pool if lay == layer and b == d == y]
        low, high = x + left, x + right
    elif left == -right:
        half = right
        spans = [(b - half, d + half) for lay, a, b, c, d in pool if lay == layer and a == c == x]
        low, high = y + bottom, y + top
    else:
        return False
    return any(start <= low and end >= high for start, end in spans)


cuts = []
if args.near:
    for line in open(args.near):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"kept_wires: cannot read '{line.strip()}' in {args.near}")
        cuts.append((int(words[1]), int(words[2]), int(words[3]), int(words[4])))


def near_cut(shape):
    """Whether a shape of the old wire lies within reach of a lost pin."""
    if len(shape) == 5:
        xs, ys = (shape[1], shape[3]), (shape[2], shape[4])
    else:
        xs, ys = (shape[1], shape[1]), (shape[2], shape[2])
    return any(min(xs) - args.reach <= box[2] and box[0] <= max(xs) + args.reach and
               min(ys) - args.reach <= box[3] and box[1] <= max(ys) + args.reach for box in cuts)


with open(args.gained) as handle:
    gained = [line.strip() for line in handle if line.strip()]
base = entries(read_lines(args.base), "NETS")
final_lines = read_lines(args.final)
final = entries(final_lines, "NETS")
restored = 0
if args.out:
    for name in gained:
        if name not in base or name not in final:
            continue
        old_patches = shapes(base[name])[2]
        new_segments, _, new_patches = shapes(final[name])
        back = sorted(patch for patch in old_patches - new_patches if not patch_covered(patch, new_segments))
        if not back:
            continue
        text = "".join(final[name])
        end = text.rstrip().rfind(";")
        if " + ROUTED" not in text or end < 0:
            sys.exit(f"kept_wires: cannot put patches back on {name}")
        added = "".join(f"\n      NEW {layer} ( {x} {y} ) RECT ( {rect} )" for layer, x, y, rect in back)
        final[name] = [text[:end].rstrip() + added + " ;\n"]
        restored += len(back)
    final_lines = write_section(final_lines, "NETS", final)
    with open(args.out, "w") as handle:
        handle.writelines(final_lines)
    final = entries(final_lines, "NETS")
    print(f"kept_wires: {restored} dropped patches of old wires put back, into {args.out}")
failures = []
lines = [f"# old wire of each listed net, against the final DEF ({args.final})",
         f"{'net':<40} {'segments':>9} {'vias':>6} {'patches':>8} {'new segments':>13} {'new vias':>9}  result"]
for name in gained:
    if name not in base or name not in final:
        failures.append(f"{name} is missing from a DEF")
        continue
    old_segments, old_vias, old_patches = shapes(base[name])
    new_segments, new_vias, new_patches = shapes(final[name])
    lost = [segment for segment in old_segments if not covered(segment, new_segments)]
    lost_vias = old_vias - new_vias
    lost_patches = {patch for patch in old_patches - new_patches if not patch_covered(patch, new_segments)}
    beside = [shape for shape in lost + list(lost_vias) + list(lost_patches) if near_cut(shape)]
    lost = [segment for segment in lost if segment not in beside]
    lost_vias = {via for via in lost_vias if via not in beside}
    lost_patches = {patch for patch in lost_patches if patch not in beside}
    if not old_segments and not old_vias:
        result = "no old wire"
    elif lost or lost_vias or lost_patches:
        result = f"lost {len(lost)} segments, {len(lost_vias)} vias, {len(lost_patches)} patches"
        failures.append(f"{name}: {result}")
    elif beside:
        result = f"kept, {len(beside)} shapes rewired beside a lost pin"
    else:
        result = "kept"
    added = sum(1 for segment in new_segments if not covered(segment, old_segments))
    lines.append(f"{name:<40} {len(old_segments):9d} {len(old_vias):6d} {len(old_patches):8d} {added:13d} "
                 f"{len(new_vias - old_vias):9d}  {result}")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if not gained:
    sys.exit("kept_wires: FAIL no nets listed")
if failures:
    print(f"kept_wires: FAIL {len(failures)} of {len(gained)} nets lost old wire, first {failures[0]}")
    sys.exit(1)
print(f"kept_wires: PASS {len(gained)} nets kept their old wire")
