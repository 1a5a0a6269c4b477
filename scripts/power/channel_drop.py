#!/usr/bin/env python3
"""Worst static drop inside a box of the die against the whole die, from the voltages that a
sign-off run's drop item writes for every supply pin (ir/NET.voltage.csv):
  channel_drop.py --run RUN --box X0 Y0 X1 Y1 --supply 0.7
Release 1.5 reads the set-store column's pin channel, where two SRAM clock gates stand."""

import argparse
import csv
import os
import sys


def fail(message):
    print(f"channel_drop: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--supply", type=float, required=True, help="the corner's supply in V")
    args = parser.parse_args()
    x0, y0, x1, y1 = args.box
    for net in ("VDD", "VSS"):
        path = os.path.join(args.run, "ir", f"{net}.voltage.csv")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        worst_die = worst_box = None
        pins_box = 0
        with open(path) as table:
            for row in csv.DictReader(table):
                try:
                    volts, x, y = float(row["Voltage"]), float(row["X location"]), float(row["Y location"])
                except (KeyError, ValueError):
                    fail(f"unparsed line in {path}: {row}")
                drop = args.supply - volts if net == "VDD" else volts
                worst_die = drop if worst_die is None else max(worst_die, drop)
                if x0 <= x <= x1 and y0 <= y <= y1:
                    pins_box += 1
                    worst_box = drop if worst_box is None else max(worst_box, drop)
        if worst_die is None or not pins_box:
            fail(f"no supply pins read in {path}{'' if worst_die is None else ' inside the box'}")
        print(f"channel_drop: {net} worst {worst_box * 1e3:.2f} mV ({100 * worst_box / args.supply:.2f}%) "
              f"over {pins_box} pins in {x0:g} {y0:g} {x1:g} {y1:g} um, die {worst_die * 1e3:.2f} mV "
              f"({100 * worst_die / args.supply:.2f}%)")


if __name__ == "__main__":
    main()
