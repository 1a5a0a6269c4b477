#!/usr/bin/env python3
"""Writes a grade's design.json: the patched copy's, with the grade's clocks and constraints."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS")
parser.add_argument("--flow-sdc", help="the grade's implementation constraints")
parser.add_argument("design")
parser.add_argument("out")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

periods = dict(entry.split("=") for entry in arguments.clock)
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = clock["target_ns"] = float(periods.pop(clock["port"]))
if periods:
    raise SystemExit(f"design.py: no clock {', '.join(periods)} in {arguments.design}")
if arguments.flow_sdc:
    design["flow"]["sdc"] = [arguments.flow_sdc]

with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
