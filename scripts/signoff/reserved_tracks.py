#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# Block shapes on the reserved M6 and M7 tracks left for chip routing

import bisect
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

from common import FINAL_DEF, argument, finish, fail, main
from layout import Layout

CHECK = "reserved_tracks"


def reserved_tracks(layout, layer):
    grid = layout.block.findTrackGrid(layer)
    if grid is None:
        fail(CHECK, f"cannot run: no tracks on {layer.getName()}")
    positions = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
    every = int(layout.setting("rules(reserved_every)"))
    first = int(layout.setting("rules(reserved_first)"))
    return sorted(position for index, position in enumerate(positions) if index % every == first)


def block_shapes(layout, layers):
    """Wires, vias, pins, supply wires, fill and SRAM geometry on the given layers."""
    shapes = []
    for net in layout.block.getNets():
        for shape in layout.special_shapes(net):
            if shape[0] in layers:
                shapes.append((*shape, f"supply net {net.getName()}" if net.isSpecial() else f"net {net.getName()}"))
    for name, wire in layout.routed_wires().items():
        for shape in wire:
            if shape[0] in layers:
                shapes.append((*shape[:5], f"net {name}"))
    for bterm in layout.block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in layers:
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                   f"pin {bterm.getName()}"))
    for fill in layout.block.getFills():
        if fill.getTechLayer().getName() in layers:
            rect = fill.getRect()
            shapes.append((fill.getTechLayer().getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), "fill"))
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        transform = inst.getTransform()
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in layers:
                continue
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            transform.apply(rect)
            shapes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), f"SRAM {inst.getName()}"))
    return shapes


def run():
    path = argument(1, FINAL_DEF)
    layout = Layout(CHECK, path)
    layer_names = layout.settings_list("rules(reserved_layers)")
    layers = {name: layout.db_tech.findLayer(name) for name in layer_names}
    tracks = {name: reserved_tracks(layout, layer) for name, layer in layers.items()}
    for name, positions in tracks.items():
        if len(positions) < 2:
            fail(CHECK, f"cannot run: {name} has {len(positions)} reserved tracks")

    # A shape must stay the layer's spacing, for its own width, away from the chip
    # wire of minimum width on each reserved track, or that wire cannot be drawn.
    conflicts = {name: 0 for name in layer_names}
    checked = 0
    for layer_name, x0, y0, x1, y1, owner in block_shapes(layout, set(layer_names)):
        checked += 1
        layer = layers[layer_name]
        horizontal = layer.getDirection() == "HORIZONTAL"
        low, high = (y0, y1) if horizontal else (x0, x1)
        reach = layer.getWidth() // 2 + layer.getSpacing(min(x1 - x0, y1 - y0), 0)
        positions = tracks[layer_name]
        index = bisect.bisect_right(positions, low - reach)
        if index < len(positions) and positions[index] < high + reach:
            conflicts[layer_name] += 1
            if sum(conflicts.values()) <= 5:
                print(f"{CHECK}: {owner} on {layer_name} at ({layout.um(x0):g} {layout.um(y0):g}) "
                      f"to ({layout.um(x1):g} {layout.um(y1):g}) um is on reserved track {layout.um(positions[index]):g}")

    total = sum(conflicts.values())
    per_layer = " and ".join(f"{conflicts[name]} of {len(tracks[name])} {name} tracks" for name in layer_names)
    text = f"{total} block shapes on reserved tracks ({per_layer}), {checked} shapes on those layers checked"
    finish(CHECK, "PASS" if total == 0 else "FAIL", text)


main(CHECK, run)
