#!/usr/bin/env python3
"""Power by group from a sign-off run's power/instances.tsv, with the register clock pins
from scripts/power/clock_pins.tcl and each unnamed cell given the unit of its nearest named
neighbour in the layout's nets."""

import argparse
import collections
import json
import re
import sys
import tomllib

MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
HOLD_CELL = re.compile(r"^HB\d")

# Cells that the flow adds, by leaf name
ADDED = [
    ("SRAM gate branches", re.compile(r"^sram_gate_(drive|repeater|feed|buffer)")),
    ("clock tree buffers", re.compile(r"^(clkbuf|clkload|sram_clock|cfg_clk_match)")),
    ("hold cells", re.compile(r"^hold")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("scan enable tree", re.compile(r"^scan_enable_buffer")),
    ("spare cells and revision pairs", re.compile(r"^spare_|\.rev_tie_")),
]


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    top = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", top)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            name, cell = fields[0], fields[1]
            try:
                rows[name] = (cell, *map(float, fields[2:]))
            except ValueError:
                fail(f"unparsed figure in {path}: {line.strip()}")
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_clock_pins(path):
    found = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != ["instance", "cell", "clock_pin_internal_w"]:
            fail(f"unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line.strip()}")
            found[fields[0]] = float(fields[2])
    if not found:
        fail(f"no registers in {path}")
    return found


def read_nets(path):
    """Instances on each net of the DEF's NETS section."""
    nets = []
    within = False
    current = []
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                within = True
                continue
            if not within:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if current:
                    nets.append(current)
                current = []
            for inst, _pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if inst != "PIN":
                    current.append(inst.replace("\\", ""))
            if stripped.endswith(";") and current:
                nets.append(current)
                current = []
    if not nets:
        fail(f"no NETS section in {path}")
    return nets


def spread_units(rows, nets):
    """Unit of every cell: its own name's for hierarchical names, else the nearest named cell's."""
    units = {name: unit_of(name) for name in rows if "." in name}
    neighbours = collections.defaultdict(set)
    for members in nets:
        if len(members) > 64:
            continue
        for member in members:
            neighbours[member].update(members)
    frontier = list(units)
    while frontier:
        following = []
        for name in frontier:
            for other in neighbours.get(name, ()):
                if other not in units:
                    units[other] = units[name]
                    following.append(other)
        frontier = following
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--clock-pins", required=True)
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = read_instances(f"{args.run}/power/instances.tsv")
    clock_pins = read_clock_pins(args.clock_pins)
    with open(f"{args.run}/report.json") as report:
        figures = json.load(report)["figures"]
    with open(args.limits, "rb") as limits:
        macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"no [power] macro_mw in {args.limits}")
    nets = read_nets(f"{args.run}/layout/final.def")
    units = spread_units(rows, nets)

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    leakage_by_vt = collections.Counter()
    macros = []
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if PHYSICAL.match(cell):
            continue
        vt = "macros" if MACRO.match(cell) else {"L": "LVT", "SL": "SLVT", "R": "RVT"}.get(cell.rsplit("_", 1)[-1], "other")
        leakage_by_vt[vt] += leakage
        leaf = name.rsplit(".", 1)[-1]
        if MACRO.match(cell):
            mw = macro_mw.get(cell)
            if mw is None:
                fail(f"no macro_mw for {cell}")
            macros.append((name, cell, mw, internal, switching, leakage))
            continue
        if GATE.match(cell):
            clock = clock_pins.get(name)
            if clock is None:
                fail(f"no clock pin figure for {name}")
            key = "SRAM clock gates" if ".u_clock_gate." in name and "_ram" in name else "register clock gates"
            groups[("clock tree", key)][0] += internal
            groups[("clock tree", key)][1] += switching
            groups[("clock tree", key)][2] += leakage
            continue
        added = next((label for label, pattern in ADDED if pattern.search(leaf) or pattern.search(name)), None)
        if added in ("clock tree buffers", "SRAM gate branches"):
            groups[("clock tree", added)][0] += internal
            groups[("clock tree", added)][1] += switching
            groups[("clock tree", added)][2] += leakage
            continue
        if SEQUENTIAL.match(cell):
            clock = clock_pins.get(name)
            if clock is None:
                fail(f"no clock pin figure for {name}")
            groups[("clock tree", "register clock pins")][0] += clock
            group = groups[("registers", units.get(name, "top"))]
            group[0] += internal - clock
            group[1] += switching
            group[2] += leakage
            continue
        if added is None and HOLD_CELL.match(cell):
            added = "hold cells"
        if added is not None:
            groups[("added by the flow", added)][0] += internal
            groups[("added by the flow", added)][1] += switching
            groups[("added by the flow", added)][2] += leakage
            continue
        group = groups[("combinational", units.get(name, "top"))]
        group[0] += internal
        group[1] += switching
        group[2] += leakage

    # Macros: the macro_mw part, the clock pin at the workload's clock rate, the rest of the
    # internal power on the other pins, and leakage
    activity = {}
    with open(f"{args.run}/activity/activity.tcl") as text:
        for match in re.finditer(r'activity\((\S+)\)" \{(\S+) (\S+)\}', text.read()):
            activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    clock_energy_j = 1.345e-12
    lines = []

    def row(label, part, milliwatts):
        lines.append((label, part, milliwatts))

    macro_total = 0.0
    for name, cell, mw, internal, switching, leakage in sorted(macros):
        pin = activity.get(f"{name}.clk")
        if pin is None:
            fail(f"no activity for {name}.clk")
        clock_w = pin[0] * clock_energy_j
        ce = activity.get(f"{name}.ce_in", (0.0, 0.0))[1]
        row(f"{name.split('.u_macro')[0]} ({cell})", f"macro_mw {mw:.2f}, clock pin {clock_w * 1e3:.2f}, "
            f"other pins {(internal - clock_w) * 1e3:.2f}, leakage {leakage * 1e3:.2f}, ce duty {ce * 100:.1f}%",
            mw + (internal + switching + leakage) * 1e3)
        macro_total += mw + (internal + switching + leakage) * 1e3

    print(args.title or f"Power by group, {args.run}")
    print()
    print(f"{'group':44s} {'part':24s} {'mW':>8s}")
    for label, part, milliwatts in lines:
        print(f"{label:44s} {'':24s} {milliwatts:8.2f}   {part}")
    print(f"{'macros':44s} {'total':24s} {macro_total:8.2f}")
    totals = collections.Counter()
    for (kind, label), (internal, switching, leakage) in sorted(groups.items()):
        milliwatts = (internal + switching + leakage) * 1e3
        totals[kind] += milliwatts
        print(f"{kind:44s} {label:24s} {milliwatts:8.2f}   internal {internal * 1e3:.2f}, switching "
              f"{switching * 1e3:.2f}, leakage {leakage * 1e3:.3f}")
    for kind, milliwatts in sorted(totals.items()):
        print(f"{kind:44s} {'total':24s} {milliwatts:8.2f}")
    for vt, watts in sorted(leakage_by_vt.items()):
        print(f"{'leakage':44s} {vt:24s} {watts * 1e3:8.3f}")
    counted = macro_total + sum(totals.values())
    print(f"{'sum of groups':44s} {'':24s} {counted:8.2f}")
    print(f"{'power_mw of the run':44s} {'':24s} {figures['power_mw']:8.2f}")
    for key in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        print(f"{key + '_power_mw of the run':44s} {'':24s} {figures[key + '_power_mw']:8.2f}")
    if abs(counted - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"groups sum to {counted:.2f} mW against the run's {figures['power_mw']:.2f} mW")


if __name__ == "__main__":
    main()
