#!/usr/bin/env python3
"""Before and after pictures of an ECO on the layout, drawn with KLayout from the two DEFs."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

BACKGROUND = "#000000"
CELLS = "#4d4d4d"
CELL_EDGES = "#333333"
REMOVED = "#ff4f3a"
ADDED = "#ffe033"
WIRES = "#33d1ff"
TITLE = "#d9d9d9"
FILL_CELLS = ("FILLER", "TAPCELL")
MARGIN = 10.0
MARK_PIXELS = 4
NAME_PROPERTY = 1

# A point of a routing segment, with an optional extension. A RECT's four offsets do
# not match, which is fine because its point comes just before it.
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def fail(message):
    sys.exit(f"picture_eco: {message}")


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# Net routing as text
# Names are unescaped to match the net names KLayout attaches to the wires.
def parse_net(text):
    words = text.split()
    name = re.sub(r"\\(.)", r"\1", words[1])
    if "ROUTED" not in words:
        return name, ()
    segments, segment = [], []
    for word in words[words.index("ROUTED") + 1:]:
        if word in ("NEW", "+", ";"):
            segments.append(" ".join(segment))
            segment = []
            if word != "NEW":
                break
        else:
            segment.append(word)
    return name, tuple(sorted(segments))


def read_routing(path):
    nets = {}
    try:
        with open(path) as def_file:
            for line in def_file:
                if line.startswith("NETS "):
                    break
            else:
                fail(f"no NETS section in {path}")
            statement = []
            for line in def_file:
                if line.startswith("END NETS"):
                    break
                statement.append(line)
                if line.rstrip().endswith(";"):
                    name, segments = parse_net(" ".join(statement))
                    nets[name] = segments
                    statement = []
            else:
                fail(f"{path} ends inside its NETS section")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    return nets


# Nets that are new or routed differently, and the box around the segments that changed
def changed_routing(base_path, eco_path, dbu):
    base = read_routing(base_path)
    eco = read_routing(eco_path)
    changed, box = set(), db.DBox()
    for name, segments in eco.items():
        old = base.get(name, ())
        if segments == old:
            continue
        changed.add(name)
        for segment in set(segments).symmetric_difference(old):
            x = y = None
            for x_text, y_text in POINT.findall(segment):
                x = x if x_text == "*" else int(x_text) * dbu
                y = y if y_text == "*" else int(y_text) * dbu
                box += db.DPoint(x, y)
    print(f"picture_eco: {len(base)} nets in the base, {len(eco)} in the ECO, "
          f"{len(base.keys() - eco.keys())} of the base gone")
    return changed, box


def read_layout(path, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.instance_property_name = NAME_PROPERTY
    config.net_property_name = NAME_PROPERTY
    config.produce_special_routing = True
    config.special_routing_datatype = 5
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.top_cell()
    if top is None or top.bbox().empty():
        fail(f"no layout read from {path}")
    return layout, top


# Placed cells by instance name, without fill and tap cells and without vias
def placed_cells(layout, top):
    cells = {}
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is not None and not instance.cell.name.startswith(FILL_CELLS):
            cells[name] = instance.dbbox()
    return cells


def box_layer(layout, top, number, boxes):
    layer = layout.layer(db.LayerInfo(number, 0, f"picture_{number}"))
    shapes = top.shapes(layer)
    for box in boxes:
        shapes.insert(box)
    return layer


# Signal wires of the given nets, which KLayout reads to datatype 0 of the metal layers
def wire_layer(layout, top, number, nets):
    layer = layout.layer(db.LayerInfo(number, 0, f"picture_{number}"))
    wanted = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not re.fullmatch(r"M\d+", info.name) or info.datatype != 0:
            continue
        for shape in top.shapes(index).each():
            if shape.prop_id not in wanted:
                wanted[shape.prop_id] = shape.property(NAME_PROPERTY) in nets
            if wanted[shape.prop_id]:
                top.shapes(layer).insert(shape)
    return layer


# Marked cells are grown to a few pixels, because a single cell is below a pixel when
# the window is the whole die
def marks(boxes, window, width):
    size = MARK_PIXELS * window.width() / width
    return [box.enlarged(max(0, size - box.width()) / 2, max(0, size - box.height()) / 2) for box in boxes]


def picture_window(die, boxes):
    window = db.DBox()
    for box in boxes:
        window += box
    window = window.enlarged(MARGIN, MARGIN) & die
    if window.area() > 0.5 * die.area():
        window = die.enlarged(die.width() * 0.01, die.width() * 0.01)
    return window


def show(view, layer, fill, frame):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


# Legend in the top left corner, one coloured line per count on a dark box. The view's
# font is about 11 by 16 pixels at size 2, and a text stands on its origin.
def add_legend(layout, top, window, width, lines):
    scale = window.width() / width
    left, top_edge = window.left + 8 * scale, window.top - 8 * scale
    longest = max(len(text) for text, _ in lines)
    backdrop = db.DBox(left, top_edge - (22 * len(lines) + 10) * scale, left + (11 * longest + 16) * scale, top_edge)
    layers = [(box_layer(layout, top, 2000, [backdrop]), BACKGROUND, BACKGROUND)]
    for number, (text, tint) in enumerate(lines):
        layer = layout.layer(db.LayerInfo(2001 + number, 0, f"legend_{number}"))
        origin = db.DVector(left + 8 * scale, top_edge - 22 * (number + 1) * scale)
        top.shapes(layer).insert(db.DText(text, db.DTrans(origin)))
        layers.append((layer, tint, tint))
    return layers


def write_picture(layout, top, layers, window, width, path):
    layout.update()
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", "2")
    view.set_config("text-lazy-rendering", "false")
    view.active_cellview_index = view.show_layout(layout, False)
    view.clear_layers()

    # Top level only, where the boxes and wires were copied. The kit's cells would
    # otherwise show their pins and obstructions.
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    for layer, fill, frame in layers:
        show(view, layer, fill, frame)
    height = round(width * window.height() / window.width())
    view.save_image_with_options(path, width, height, 0, 1, 0, window, False)
    print(f"picture_eco: wrote {path}, {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    base, base_top = read_layout(args.base_def, args.lef)
    eco, eco_top = read_layout(args.eco_def, args.lef)
    changed, wiring = changed_routing(args.base_def, args.eco_def, eco.dbu)
    base_cells = placed_cells(base, base_top)
    eco_cells = placed_cells(eco, eco_top)
    added = [eco_cells[name] for name in eco_cells.keys() - base_cells.keys()]
    removed = [base_cells[name] for name in base_cells.keys() - eco_cells.keys()]
    if not added:
        fail(f"no cell of {args.eco_def} is new against {args.base_def}")
    print(f"picture_eco: {len(added)} cells added, {len(removed)} removed, {len(changed)} nets rerouted")

    # Removed cells are taken into the window too, so the before picture shows them.
    window = picture_window(eco_top.dbbox(), added + removed + [wiring])
    print(f"picture_eco: window {window}")

    added_line = (f"{counted(len(added), 'cell')} added", ADDED)
    removed_line = (f"{counted(len(removed), 'cell')} removed", REMOVED)
    wires_line = (f"{counted(len(changed), 'net')} rerouted", WIRES)

    cells = box_layer(base, base_top, 1000, base_cells.values())
    marked = box_layer(base, base_top, 1001, marks(removed, window, args.width))
    legend = add_legend(base, base_top, window, args.width, [("before the ECO", TITLE), removed_line])
    layers = [(cells, CELLS, CELL_EDGES), (marked, REMOVED, REMOVED)]
    write_picture(base, base_top, layers + legend, window, args.width, args.before)

    cells = box_layer(eco, eco_top, 1000, eco_cells.values())
    wires = wire_layer(eco, eco_top, 1002, changed)
    marked = box_layer(eco, eco_top, 1001, marks(added, window, args.width))
    legend = add_legend(eco, eco_top, window, args.width, [("after the ECO", TITLE), added_line, wires_line])
    layers = [(cells, CELLS, CELL_EDGES), (wires, WIRES, WIRES), (marked, ADDED, ADDED)]
    write_picture(eco, eco_top, layers + legend, window, args.width, args.after)


if __name__ == "__main__":
    main()
