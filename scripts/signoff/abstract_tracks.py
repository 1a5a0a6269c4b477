#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# Obstructions and pin shapes of the LEF abstract on the reserved M6 and M7 tracks

import bisect
import glob
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "views"))

from openroad import Design, Tech

from abstract import ParseError, read_def_pins, read_lef
from common import FINAL_DEF, ROOT, argument, fail, finish, input_file, main
from layout import PLATFORM

CHECK = "abstract_tracks"
ABSTRACT = "build/flow/views/haarlem_alf.lef"


def run():
    lef_path = input_file(CHECK, argument(1, os.path.join(ROOT, ABSTRACT)))
    def_path = input_file(CHECK, argument(2, os.path.join(ROOT, FINAL_DEF)))

    tech = Tech()
    design = Design(tech)
    for settings in sorted(glob.glob(os.path.join(ROOT, "flow/settings/*.tcl"))):
        design.evalTclString(f"source {settings}")
    layer_names = [name for name in design.evalTclString("join $rules(reserved_layers) \\n").split("\n") if name]
    every = int(design.evalTclString("set rules(reserved_every)"))
    first = int(design.evalTclString("set rules(reserved_first)"))
    tech.readLef(input_file(CHECK, f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"))
    db_tech = tech.getDB().getTech()

    try:
        layout = read_def_pins(def_path)
        macro = read_lef(lef_path, layout["dbu"])
    except (ParseError, ValueError, IndexError) as error:
        fail(CHECK, f"cannot run: {error}")
    if not layer_names:
        fail(CHECK, "cannot run: no reserved layers in the settings")

    # Reserved tracks, moved to the abstract's origin at the die's lower left corner
    tracks = {}
    for name in layer_names:
        layer = db_tech.findLayer(name)
        if layer is None:
            fail(CHECK, f"cannot run: the kit has no layer {name}")
        axis = "Y" if layer.getDirection() == "HORIZONTAL" else "X"
        if axis not in layout["tracks"].get(name, {}):
            fail(CHECK, f"cannot run: the layout has no {axis} tracks on {name}")
        start, count, step = layout["tracks"][name][axis]
        origin = layout["die"][1] if axis == "Y" else layout["die"][0]
        tracks[name] = [start + index * step - origin for index in range(count) if index % every == first]
        if len(tracks[name]) < 2:
            fail(CHECK, f"cannot run: {name} has {len(tracks[name])} reserved tracks")

    # A shape must keep the layer's spacing, for its own width or its rule width, from
    # a minimum-width wire on each reserved track.
    shapes = [(layer, x0, y0, x1, y1, rule_width, "obstruction")
              for layer, x0, y0, x1, y1, rule_width in macro["obstructions"]]
    for pin_name, pin in macro["pins"].items():
        shapes += [(*shape, None, f"pin {pin_name}") for shape in pin["shapes"]]
    conflicts = {name: 0 for name in layer_names}
    checked = {name: 0 for name in layer_names}
    for layer_name, x0, y0, x1, y1, rule_width, owner in shapes:
        if layer_name not in conflicts:
            continue
        checked[layer_name] += 1
        layer = db_tech.findLayer(layer_name)
        horizontal = layer.getDirection() == "HORIZONTAL"
        low, high = (y0, y1) if horizontal else (x0, x1)
        width = rule_width if rule_width is not None else min(x1 - x0, y1 - y0)
        reach = layer.getWidth() // 2 + layer.getSpacing(width, 0)
        positions = tracks[layer_name]
        index = bisect.bisect_right(positions, low - reach)
        if index < len(positions) and positions[index] < high + reach:
            conflicts[layer_name] += 1
            if sum(conflicts.values()) <= 5:
                print(f"{CHECK}: {owner} on {layer_name} from {low / layout['dbu']:g} to {high / layout['dbu']:g} um "
                      f"is on reserved track {positions[index] / layout['dbu']:g}")
    for name in layer_names:
        if checked[name] == 0:
            fail(CHECK, f"cannot run: the abstract has no shape on {name}, so the writer did not cover it as expected")

    total = sum(conflicts.values())
    per_layer = " and ".join(f"{conflicts[name]} of {checked[name]} {name} shapes" for name in layer_names)
    text = (f"{total} abstract shapes on reserved tracks ({per_layer}; "
            + ", ".join(f"{len(tracks[name])} {name} tracks" for name in layer_names) + ")")
    finish(CHECK, "PASS" if total == 0 else "FAIL", text)


main(CHECK, run)
