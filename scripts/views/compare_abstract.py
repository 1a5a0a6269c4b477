#!/usr/bin/env python3
# Pins of the LEF abstract against the pins of the final DEF

import argparse
import collections
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from abstract import ParseError, read_def_pins, read_lef, side


def fail(text):
    print(f"compare_abstract: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    for path in (args.lef, args.def_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"cannot run: {path} is missing or empty")

    try:
        layout = read_def_pins(args.def_path)
        macro = read_lef(args.lef, layout["dbu"])
    except (ParseError, ValueError, IndexError) as error:
        fail(f"cannot run: {error}")

    # The abstract counts from the die's lower left corner.
    x_origin, y_origin, x_end, y_end = layout["die"]
    die = (0, 0, x_end - x_origin, y_end - y_origin)
    problems = []
    if macro["size"] != die[2:]:
        problems.append(f"size {macro['size']} against the die {die[2:]}")

    def_pins = {name: dict(pin, shapes=sorted((layer, x0 - x_origin, y0 - y_origin, x1 - x_origin, y1 - y_origin)
                                              for layer, x0, y0, x1, y1 in pin["shapes"]))
                for name, pin in layout["pins"].items()}
    for name in sorted(set(def_pins) - set(macro["pins"])):
        problems.append(f"pin {name} is missing from the abstract")
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        problems.append(f"pin {name} is not in the layout")

    table = collections.Counter()
    for name in sorted(set(def_pins) & set(macro["pins"])):
        ours, theirs = def_pins[name], macro["pins"][name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                problems.append(f"pin {name}: {key} {theirs[key]} in the abstract, {ours[key]} in the layout")
        shapes = sorted(theirs["shapes"])
        if shapes != ours["shapes"]:
            problems.append(f"pin {name}: {len(shapes)} shapes in the abstract differ from the layout's {len(ours['shapes'])}")
        placed = {(shape[0], side(shape, die)) for shape in ours["shapes"]}
        if placed != {(shape[0], side(shape, die)) for shape in shapes}:
            problems.append(f"pin {name}: sides and layers differ")
        for layer, edge in placed:
            table[(edge, layer, ours["use"])] += 1

    with open(args.report, "w") as handle:
        handle.write(f"# Written by scripts/views/compare_abstract.py: {os.path.basename(args.lef)} against the pins of "
                     f"{os.path.basename(args.def_path)}\n")
        handle.write(f"{'side':<8} {'layer':<6} {'use':<8} pins\n")
        for (edge, layer, use), count in sorted(table.items()):
            handle.write(f"{edge:<8} {layer:<6} {use:<8} {count}\n")
        for problem in problems:
            handle.write(f"problem: {problem}\n")

    for (edge, layer, use), count in sorted(table.items()):
        print(f"compare_abstract: {edge} {layer} {use}: {count} pins")
    for problem in problems[:10]:
        print(f"compare_abstract: {problem}")
    status = "PASS" if not problems else "FAIL"
    print(f"compare_abstract: {status} {len(macro['pins'])} pins in the abstract, {len(def_pins)} in the layout, "
          f"{len(problems)} differences")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
