#!/usr/bin/env python3
"""Cuts from each net that lost pins the wire that served only those pins.

The wire is read as a graph of points on each layer, joined by segments and vias. The
access of a lost pin (the shapes whose points lie on the pin's own metal) is removed,
then every dangling end that reaches no remaining pin, back to the nearest branch. A
net whose remaining pins would no longer be joined loses its whole wire instead, and
the router then routes it again whole.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../base/trial"))

from deftext import connections, entries, read_lines, write_section

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the edited DEF, old wires in place")
parser.add_argument("--base", required=True, help="the DEF before the edits, for each net's old pins")
parser.add_argument("--lost", required=True, help="lines of NET INSTANCE/PIN ..., the pins each net lost")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--whole", required=True, help="nets whose whole wire went, one a line")
parser.add_argument("--cuts", required=True, help="the lost pins' shapes, LAYER X0 Y0 X1 Y1 a line")
args = parser.parse_args()

DBU = 1000
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12}
VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7"), "VIA78": ("M7", "M8"), "VIA89": ("M8", "M9")}


def plain(name):
    return name.replace("\\", "")


# Pin shapes of the cells, in microns
pins = defaultdict(list)
for path in args.lef:
    macro = pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and re.fullmatch(r"M\d", layer or ""):
            pins[(macro, pin)].append((layer, *(float(value) for value in words[1:5])))
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

lines = read_lines(args.def_file)
components = {}
for name, entry in entries(lines, "COMPONENTS").items():
    text = " ".join(line.strip() for line in entry)
    match = re.search(r"^- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", text)
    if match:
        components[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))


def pin_boxes(inst, pin):
    """The pin's metal shapes in DEF units, each as (layer, box)."""
    master, x, y, orient = components[inst]
    width, height = (value * DBU for value in sizes[master])
    boxes = []
    for layer, left, bottom, right, top in pins[(master, pin)]:
        left, bottom, right, top = (value * DBU for value in (left, bottom, right, top))
        if orient == "N":
            box = (x + left, y + bottom, x + right, y + top)
        elif orient == "FS":
            box = (x + left, y + height - top, x + right, y + height - bottom)
        elif orient == "S":
            box = (x + width - right, y + height - top, x + width - left, y + height - bottom)
        elif orient == "FN":
            box = (x + width - right, y + bottom, x + width - left, y + top)
        else:
            raise SystemExit(f"trim: orientation {orient} of {inst} is not handled")
        boxes.append((layer, box))
    if not boxes:
        raise SystemExit(f"trim: no metal shape for {master} pin {pin}")
    return boxes


def inside(node, boxes):
    layer, point = node
    return any(shape_layer == layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
               for shape_layer, box in boxes)


def parse(entry):
    """Segments, vias and patches of a net's regular wire, and its text before the wire."""
    text = " ".join(line.strip() for line in entry)
    index = text.find(" + ROUTED")
    if index < 0:
        return text.rstrip(" ;"), [], [], []
    head, wire = text[:index], text[index + 3:]
    tail = ""
    match = re.search(r" \+ (?!ROUTED|NEW)", wire)
    if match:
        wire, tail = wire[:match.start()], wire[match.start():]
    wire = wire.rstrip(" ;")
    if tail.strip(" ;"):
        raise SystemExit(f"trim: options after the wire are not handled: {tail[:60]}")
    segments, vias, patches = [], [], []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", wire):
        words = piece.split()
        if not words:
            continue
        layer, rest = words[0], " ".join(words[1:])
        if re.search(r"\b(TAPER|TAPERRULE|STYLE|MASK|VIRTUAL)\b", rest):
            raise SystemExit(f"trim: wire option not handled in '{piece.strip()[:60]}'")
        rect = re.search(r"RECT\s*\(([^)]*)\)", rest)
        rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
        points = []
        for token in re.findall(r"\([^)]*\)|[A-Za-z_]\S*", rest):
            if token.startswith("("):
                values = token.strip("()").split()
                last = points[-1] if points else (None, None)
                point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                if points and point != points[-1]:
                    segments.append((layer, points[-1], point))
                points.append(point)
            else:
                if token not in VIA_LAYERS:
                    raise SystemExit(f"trim: via {token} is not known")
                vias.append((token, points[-1]))
        if rect:
            patches.append((layer, points[-1], rect.group(1).strip()))
    return head, segments, vias, patches


def write(head, segments, vias, patches):
    parts = []
    for layer, start, end in segments:
        parts.append(f"{layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
    for name, point in vias:
        parts.append(f"{VIA_LAYERS[name][0]} ( {point[0]} {point[1]} ) {name}")
    for layer, point, rect in patches:
        parts.append(f"{layer} ( {point[0]} {point[1]} ) RECT ( {rect} )")
    if not parts:
        return [head + " ;\n"]
    body = "\n      NEW ".join(parts)
    return [head + "\n      + ROUTED " + body + " ;\n"]


def trim(name, entry, old_entry, lost_pins):
    head, segments, vias, patches = parse(entry)
    kept_pins = [pin for pin in (f"{plain(inst)}/{pin}" for inst, pin in connections(old_entry))
                 if pin not in lost_pins and not pin.startswith("PIN/")]
    # Points on each layer, segments split at every point that lies on them
    marks = defaultdict(set)
    for layer, start, end in segments:
        marks[layer].update((start, end))
    for via, point in vias:
        for layer in VIA_LAYERS[via]:
            marks[layer].add(point)
    for layer, point, _ in patches:
        marks[layer].add(point)
    edges = []
    for layer, start, end in segments:
        low, high = min(start, end), max(start, end)
        cuts = sorted(point for point in marks[layer]
                      if low <= point <= high and (point[0] == start[0] == end[0] or point[1] == start[1] == end[1]))
        for first, second in zip(cuts, cuts[1:]):
            edges.append(("wire", layer, first, second))
    for via, point in vias:
        bottom, top = VIA_LAYERS[via]
        edges.append(("via", via, (bottom, point), (top, point)))

    def ends(edge):
        if edge[0] == "wire":
            return (edge[1], edge[2]), (edge[1], edge[3])
        return edge[2], edge[3]

    # Pin accesses: points of the wire on a pin's shapes, on the shape's layer
    boxes = {pin: pin_boxes(*pin.split("/")) for pin in kept_pins + sorted(lost_pins)}
    def owner(node):
        for pin, shapes in boxes.items():
            if inside(node, shapes):
                return pin
        return None

    alive = set(range(len(edges)))
    nodes = defaultdict(set)
    for index, edge in enumerate(edges):
        for node in ends(edge):
            nodes[node].add(index)
    removed_access = 0
    for node, incident in list(nodes.items()):
        if owner(node) in lost_pins:
            removed_access += len(incident & alive)
            alive -= incident
    changed = True
    while changed:
        changed = False
        for node, incident in nodes.items():
            live = incident & alive
            if len(live) == 1 and owner(node) is None or len(live) == 1 and owner(node) in lost_pins:
                alive -= live
                changed = True
    # The remaining pins must still be joined by the remaining wire.
    parent = {}
    def find(node):
        while parent.setdefault(node, node) != node:
            node = parent[node]
        return node
    for index in alive:
        first, second = ends(edges[index])
        parent[find(first)] = find(second)
    reached = {}
    for node, incident in nodes.items():
        pin = owner(node)
        if pin and pin not in lost_pins and incident & alive:
            reached.setdefault(pin, set()).add(find(node))
    roots = set().union(*reached.values()) if reached else set()
    joined = len(kept_pins) <= 1 or (set(reached) == set(kept_pins) and len(roots) == 1)
    if not joined:
        return write(head, [], [], []), "whole", len(segments) + len(vias) + len(patches), 0
    kept_segments = []
    for index in sorted(alive):
        edge = edges[index]
        if edge[0] == "wire":
            kept_segments.append((edge[1], edge[2], edge[3]))
    kept_vias = [(edge[1], edge[2][1]) for index, edge in enumerate(edges) if index in alive and edge[0] == "via"]
    live_nodes = {node for index in alive for node in ends(edges[index])}
    kept_patches = [patch for patch in patches if (patch[0], patch[1]) in live_nodes]
    if len(kept_pins) <= 1:
        kept_segments, kept_vias, kept_patches = [], [], []
    # Metal left on a lost pin's own shapes would join the pin to its old net.
    lost_shapes = [shape for pin in lost_pins for shape in boxes[pin]]
    def touches(layer, low, high):
        half = HALF_WIDTH.get(layer, 12)
        return any(shape_layer == layer and low[0] - half < box[2] and box[0] < high[0] + half
                   and low[1] - half < box[3] and box[1] < high[1] + half for shape_layer, box in lost_shapes)
    left_on_pin = [segment for segment in kept_segments if touches(segment[0], min(segment[1], segment[2]),
                                                                    max(segment[1], segment[2]))]
    left_on_pin += [via for via in kept_vias if any(touches(layer, via[1], via[1]) for layer in VIA_LAYERS[via[0]])]
    if left_on_pin:
        return write(head, [], [], []), "whole", len(segments) + len(vias) + len(patches), 0
    before = len(segments) + len(vias) + len(patches)
    after = len(kept_segments) + len(kept_vias) + len(kept_patches)
    return write(head, kept_segments, kept_vias, kept_patches), "trimmed", before, after


nets = entries(lines, "NETS")
old_nets = entries(read_lines(args.base), "NETS")
report = [f"# wire cut back from the nets that lost pins, in {args.def_file}",
          f"{'net':<32} {'pins lost':>9} {'shapes before':>13} {'after':>6}  result"]
whole = []
for line in open(args.lost):
    words = line.split()
    if not words:
        continue
    name, lost_pins = words[0], set(words[1:])
    key = name if name in nets else name.replace("[", "\\[").replace("]", "\\]")
    if key not in nets:
        sys.exit(f"trim: net {name} is not in the DEF")
    new_entry, result, before, after = trim(name, nets[key], old_nets[key], lost_pins)
    nets[key] = new_entry
    if result == "whole":
        whole.append(name)
    report.append(f"{name:<32} {len(lost_pins):9d} {before:13d} {after:6d}  {result}")
with open(args.out, "w") as handle:
    handle.writelines(write_section(lines, "NETS", nets))
with open(args.cuts, "w") as handle:
    for line in open(args.lost):
        words = line.split()
        for pin in words[1:]:
            for layer, box in pin_boxes(*pin.split("/")):
                handle.write(f"{layer} {' '.join(str(round(value)) for value in box)}\n")
with open(args.whole, "w") as handle:
    handle.write("".join(f"{name}\n" for name in whole))
with open(args.report, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
print(f"trim: {len(report) - 2} nets, {len(whole)} lose their whole wire, into {args.out}")
