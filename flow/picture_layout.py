#!/usr/bin/env python3
"""Pictures of the final layout from its DEF, drawn with KLayout: the routed block, or the
global router's congestion report over a dimmed layout."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

BACKGROUND = "#000000"

# Signal wires, as a tint whose strength follows the share of each pixel that wire covers.
# Drawn as plain lines they would cover the whole cell area at this scale.
WIRE_TINTS = [(("M2", "M3", "M4"), "#e69138", 0.7), (("M5", "M6", "M7"), "#b6f0a8", 0.6)]

# Congestion bins of 10 by 10 gcells, coloured by the number of gcell edges over the
# adjusted capacity in each. A single gcell is about one pixel at this scale.
BIN_GCELLS = 10
LEVELS = [(1, 2, "#fff2a8", "1 to 2"), (3, 5, "#ffb347", "3 to 5"),
          (6, 10, "#ff5c33", "6 to 10"), (11, 10**9, "#d5004a", "over 10")]


def fail(message):
    sys.exit(f"picture_layout: {message}")


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.produce_special_routing = True
    config.special_routing_datatype = 5
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None or top.bbox().empty():
        fail(f"no layout read from {def_file}")
    return layout, top


def add_layer(layout, number, name):
    return layout.layer(db.LayerInfo(number, 0, name))


# Cells and SRAMs as boxes on two layers of the top cell
def draw_instances(layout, top):
    cells = add_layer(layout, 1000, "cells")
    srams = add_layer(layout, 1001, "srams")
    counts = {"cells": 0, "srams": 0}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("fakeram"):
            top.shapes(srams).insert(instance.bbox())
            counts["srams"] += 1
        elif "_ASAP7_" in name and not name.startswith(("FILLER", "TAPCELL")):
            top.shapes(cells).insert(instance.bbox())
            counts["cells"] += 1
    if counts["srams"] == 0 or counts["cells"] == 0:
        fail(f"found {counts['cells']} cells and {counts['srams']} SRAMs")
    return cells, srams, counts


# Signal routing, which is datatype 0. Power routing was read to datatype 5.
def routing_layer(layout, name):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype == 0:
            return index
    fail(f"layer {name} not in the layout")


def show(view, layout_index, fill, frame=None, dither=0):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layout_index
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


def new_view(layout):
    layout.update()
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("bitmap-oversampling", "3")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()

    # Top level only, where the cell boxes were drawn. The kit's cells would otherwise
    # show as empty frames.
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    return view


def picture_box(layout, top):
    die = top.bbox().to_dtype(layout.dbu)
    return die.enlarged(db.DVector(die.width() * 0.01, die.width() * 0.01))


def pixels(view, box, width, oversampling=3):
    height = round(width * box.height() / box.width())
    buffer = view.get_pixels_with_options(width, height, 0, oversampling, 0, box)
    # The bytes begin with the width and height as two 32-bit words
    data = numpy.frombuffer(buffer.to_bytes(), dtype=numpy.uint8, offset=8)
    return data.reshape(height, width, 4).astype(float)


def write_png(image, path):
    height, width, _ = image.shape
    header = numpy.array([width, height], dtype="<u4").tobytes()
    buffer = lay.PixelBuffer.from_bytes(header + numpy.clip(image, 0, 255).astype(numpy.uint8).tobytes())
    buffer.write_png(path)
    print(f"picture_layout: wrote {path}, {width} x {height} pixels")


def colour(text):
    value = int(text[1:], 16)
    return numpy.array([value & 255, value >> 8 & 255, value >> 16 & 255, 255], dtype=float)


def layout_picture(args):
    layout, top = read_layout(args.def_file, args.lef)
    cells, srams, counts = draw_instances(layout, top)
    wires = []
    for number, (names, _, _) in enumerate(WIRE_TINTS):
        layer = add_layer(layout, 1010 + number, "wires_" + names[0])
        for name in names:
            top.shapes(layer).insert(top.shapes(routing_layer(layout, name)))
        if top.shapes(layer).size() == 0:
            fail(f"no signal wire on {', '.join(names)}")
        wires.append(layer)
    view = new_view(layout)
    box = picture_box(layout, top)
    show(view, cells, "#6a6a6a")
    show(view, srams, "#1c3f66", frame="#9fc5e8")
    image = pixels(view, box, args.width)

    # One pass per tint, white wire on black at four times the width, then averaged. The
    # renderer's own oversampling widens each line with it, which would fill every pixel.
    height, width, _ = image.shape
    for layer, (names, tint, strength) in zip(wires, WIRE_TINTS):
        view.clear_layers()
        show(view, layer, "#ffffff", dither=1)
        fine = pixels(view, box, width * 4, oversampling=1)[: height * 4, :, :3].mean(axis=2)
        if fine.shape != (height * 4, width * 4):
            fail(f"wire pass came out {fine.shape[1]} x {fine.shape[0]} pixels")
        cover = fine.reshape(height, 4, width, 4).mean(axis=(1, 3))[:, :, None] / 255.0
        share = numpy.minimum(1.0, strength * cover)
        image = image * (1 - share) + colour(tint) * share
        print(f"picture_layout: {'/'.join(names)} cover {100 * cover.mean():.0f}% of the pixels on average")
    print(f"picture_layout: {counts['cells']} cells and {counts['srams']} SRAMs drawn")
    if args.mark:
        image = mark_groups(image, box, args.def_file, args.mark)
    if args.mark_cells:
        image = mark_cells(image, box, args.def_file, args.mark_cells)
    write_png(image, args.out)


# Groups of cells whose names start with a prefix and a group number (spare_g07_...),
# outlined on the finished picture
def mark_groups(image, box, def_file, prefix):
    pattern = re.compile(r"^\s*-\s+" + re.escape(prefix) + r"(g\d+)_\S+\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|FIRM)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    groups = {}
    with open(def_file) as reader:
        for line in reader:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name, _, x, y = match.groups()
                x, y = float(x) / units, float(y) / units
                left, bottom, right, top = groups.get(name, (x, y, x, y))
                groups[name] = (min(left, x), min(bottom, y), max(right, x + 1.35), max(top, y + 0.27))
    if not groups:
        fail(f"no cell named {prefix}g<number>_ in {def_file}")
    height, width, _ = image.shape
    tint = colour("#ffd400")
    for left, bottom, right, top in groups.values():
        x0 = int((left - box.left) / box.width() * width) - 3
        x1 = int((right - box.left) / box.width() * width) + 3
        y0 = int((box.top - top) / box.height() * height) - 3
        y1 = int((box.top - bottom) / box.height() * height) + 3
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, width - 1), min(y1, height - 1)
        for x_edge in (x0, x0 + 1, x1 - 1, x1):
            image[y0:y1 + 1, x_edge] = tint
        for y_edge in (y0, y0 + 1, y1 - 1, y1):
            image[y_edge, x0:x1 + 1] = tint
    print(f"picture_layout: {len(groups)} groups of {prefix} cells outlined")
    return image


# Single cells whose names match a pattern (release 1.5's SRAM clock gates and their
# buffers), each ringed on the finished picture
def mark_cells(image, box, def_file, pattern_text):
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    wanted = re.compile(pattern_text)
    units = None
    found = []
    in_components = False
    with open(def_file) as reader:
        for line in reader:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            if not in_components:
                continue
            match = pattern.match(line)
            if match and wanted.search(match.group(1).replace("\\", "")):
                found.append((float(match.group(3)) / units, float(match.group(4)) / units))
    if not found:
        fail(f"no cell matching {pattern_text} in {def_file}")
    height, width, _ = image.shape
    tint = colour("#00e5ff")
    for x, y in found:
        column = int((x - box.left) / box.width() * width)
        row = int((box.top - y) / box.height() * height)
        x0, x1 = max(column - 5, 0), min(column + 6, width - 1)
        y0, y1 = max(row - 6, 0), min(row + 5, height - 1)
        for x_edge in (x0, x0 + 1, x1 - 1, x1):
            image[y0:y1 + 1, x_edge] = tint
        for y_edge in (y0, y0 + 1, y1 - 1, y1):
            image[y_edge, x0:x1 + 1] = tint
    print(f"picture_layout: {len(found)} cells matching {pattern_text} ringed")
    return image


# Congestion report: one entry per gcell edge over the adjusted capacity
def read_congestion(path):
    with open(path) as report:
        text = report.read()
    entries = []
    for block in re.split(r"(?m)^(?=violation type:)", text):
        if not block.strip():
            continue
        kind = re.match(r"violation type: (Horizontal|Vertical) congestion\n", block)
        usage = re.search(r"^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", block, re.M)
        where = re.search(r"^\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block, re.M)
        if not (kind and usage and where):
            fail(f"unparsed entry in {path}: {block.strip().splitlines()[0]}")
        x0, y0, x1, y1 = (float(value) for value in where.groups())
        entries.append((kind.group(1), int(usage.group(3)), x0, y0, x1, y1))
    # An empty report is a route with no edge over the adjusted capacity
    if not entries and text.strip():
        fail(f"no congestion entries in {path}")
    return entries


def congestion_picture(args):
    entries = read_congestion(args.congestion)
    layout, top = read_layout(args.def_file, args.lef)
    cells, srams, counts = draw_instances(layout, top)
    dbu = layout.dbu
    size = (entries[0][4] - entries[0][2]) * BIN_GCELLS if entries else 1.0
    bins = {}
    for kind, over, x0, y0, x1, y1 in entries:
        key = (int((x0 + x1) / 2 // size), int((y0 + y1) / 2 // size))
        bins[key] = bins.get(key, 0) + 1
    level_layers = [add_layer(layout, 1200 + number, f"congestion_{number}") for number in range(len(LEVELS))]
    for (column, row), count in bins.items():
        level = next(number for number, (low, high, _, _) in enumerate(LEVELS) if low <= count <= high)
        box = db.DBox(column * size, row * size, (column + 1) * size, (row + 1) * size)
        top.shapes(level_layers[level]).insert(box.to_itype(dbu))
    view = new_view(layout)
    show(view, cells, "#3c3c3c")
    show(view, srams, "#14283f", frame="#4f6f8f")
    for layer, (_, _, tint, _) in zip(level_layers, LEVELS):
        show(view, layer, tint, frame="#000000")
    horizontal = sum(1 for entry in entries if entry[0] == "Horizontal")
    print(f"picture_layout: {len(entries)} gcell edges over the adjusted capacity "
          f"({horizontal} horizontal), in {len(bins)} bins of {size:.2f} um")
    for low, high, _, label in LEVELS:
        print(f"picture_layout: {sum(1 for count in bins.values() if low <= count <= high)} bins with {label} edges")
    write_png(pixels(view, picture_box(layout, top), args.width), args.out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--view", choices=["layout", "congestion"], required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--width", type=int, help="pixels across, 640 for the layout and 800 for congestion by default")
    parser.add_argument("--mark", help="outline the groups of cells named PREFIXg<number>_...")
    parser.add_argument("--mark-cells", help="ring every cell whose name matches this regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.width is None:
        args.width = 640 if args.view == "layout" else 800
    if args.view == "congestion":
        if not args.congestion:
            fail("--congestion is needed for the congestion view")
        congestion_picture(args)
    else:
        layout_picture(args)


if __name__ == "__main__":
    main()
