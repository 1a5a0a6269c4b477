#!/usr/bin/env python3
"""Finds the cones of an ECO's new registers and changed outputs in the patched netlist.

The cones are walked back from each new register, new clock gate and changed output
port until they reach a register, clock gate, macro or input port of the frozen
design, which the layout then supplies. Gate and net names of the patched netlist
mean nothing in the layout, so every cone cell is written out under a prefix, and
every boundary by the register, cell or port that the layout knows it by.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--patched-registers", required=True)
parser.add_argument("--base-registers", required=True)
parser.add_argument("--new-registers", nargs="+", required=True, help="register names, with * or a range [HIGH:LOW]")
parser.add_argument("--new-gates", nargs="*", default=[], help="clock gate instances, with * or a range")
parser.add_argument("--outputs", nargs="*", default=[], help="changed output ports, with * or a range")
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--out", required=True, help="Tcl list of the edits")
arguments = parser.parse_args()

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
MACRO = re.compile(r"^fakeram")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit("cones: the patched netlist has assignments, which this walk does not follow")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            pins[pin] = net
        if "1'b" in body:
            sys.exit(f"cones: {name} has a constant pin, which this walk does not follow")
        cells[name] = (master, pins)
    return ports, cells


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            registers[fields[0]] = (fields[2], fields[3], fields[4])
    return registers


def matcher(patterns):
    """A name test where * is the only wildcard and a final [HIGH:LOW] stands for its bits."""
    expressions = []
    for pattern in patterns:
        bits = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
        if bits:
            high, low = sorted((int(bits.group(2)), int(bits.group(3))), reverse=True)
            stem = re.escape(bits.group(1)).replace(r"\*", ".*")
            alternatives = "|".join(str(bit) for bit in range(low, high + 1))
            expressions.append(f"{stem}\\[({alternatives})\\]")
        else:
            expressions.append(re.escape(pattern).replace(r"\*", ".*"))
    combined = re.compile("|".join(f"(?:{expression})" for expression in expressions)) if expressions else None
    return lambda name: bool(combined and combined.fullmatch(name))


ports, cells = read_netlist(arguments.patched)
patched_registers = read_registers(arguments.patched_registers)
base_registers = read_registers(arguments.base_registers)

# The change, by register name
is_new_register = matcher(arguments.new_registers)
new_registers = {name for name in patched_registers if is_new_register(name)}
added = set(patched_registers) - set(base_registers)
removed = set(base_registers) - set(patched_registers)
if added != new_registers:
    sys.exit(f"cones: registers added by the patch {sorted(added - new_registers)[:8]} and named as new "
             f"{sorted(new_registers - added)[:8]} differ")
if removed:
    sys.exit(f"cones: the patch removes registers {sorted(removed)[:8]}")
for name in base_registers:
    if base_registers[name][1:] != patched_registers[name][1:]:
        sys.exit(f"cones: register {name} changed its output pin or polarity")

instance_register = {patched_registers[name][0]: name for name in patched_registers}
base_instance = {name: base_registers[name][0] for name in base_registers}
is_new_gate = matcher(arguments.new_gates)
new_gates = {name for name, (master, pins) in cells.items() if GATE.match(master) and is_new_gate(name)}
is_output = matcher(arguments.outputs)
outputs = sorted(port for port, direction in ports.items() if direction == "output" and is_output(port))

drivers = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)

# Cone walk
cone = set()
boundaries = {}


def boundary(net):
    """What a net of the patched netlist is in the layout: a cone net or a known source."""
    if net in boundaries:
        return boundaries[net]
    if ports.get(net) == "input":
        found = ("port", net)
    elif net not in drivers:
        sys.exit(f"cones: net {net} has no driver")
    else:
        name, pin = drivers[net]
        master = cells[name][0]
        if FLOP.match(master):
            register = instance_register.get(name)
            if register in new_registers:
                found = ("net", net)
            elif register in base_instance:
                found = ("pin", base_instance[register], pin)
            else:
                sys.exit(f"cones: flop {name} is no known register")
        elif GATE.match(master):
            found = ("net", net) if name in new_gates else ("gate", name)
        elif MACRO.match(master):
            found = ("pin", name, pin)
        else:
            found = ("net", net)
            walk(name)
    boundaries[net] = found
    return found


def walk(name):
    if name in cone:
        return
    cone.add(name)
    master, pins = cells[name]
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            continue
        if FLOP.match(master) and pin == "CLK":
            continue
        if GATE.match(master) and pin in ("CLK", "SE"):
            continue
        boundary(net)


roots = sorted(patched_registers[name][0] for name in new_registers) + sorted(new_gates)
for name in roots:
    walk(name)
for port in outputs:
    boundary(port)


def tcl(word):
    return "{" + word + "}"


def net_name(net):
    return arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)


# Edits, as a Tcl list the ECO stage reads
with open(arguments.out, "w") as handle:
    handle.write("# generated by eco/cones.py from the patched netlist, do not edit\n")
    for name in sorted(cone):
        master, pins = cells[name]
        kind = "flop" if FLOP.match(master) else "gate" if GATE.match(master) else "cell"
        cell_name = name if kind in ("flop", "gate") else arguments.prefix + name
        handle.write(f"cell {tcl(cell_name)} {master} {kind}\n")
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                handle.write(f"  drive {tcl(cell_name)} {pin} {tcl(net_name(net))}\n")
                continue
            if kind == "flop" and pin == "CLK":
                source = drivers[net][0]
                if source in new_gates:
                    handle.write(f"  clock {tcl(cell_name)} {pin} new {tcl(net_name(net))}\n")
                else:
                    handle.write(f"  clock {tcl(cell_name)} {pin} gate {tcl(source)}\n")
                continue
            if kind == "gate" and pin == "CLK":
                handle.write(f"  clock {tcl(cell_name)} {pin} root {tcl(net)}\n")
                continue
            if kind == "gate" and pin == "SE":
                handle.write(f"  scan_enable {tcl(cell_name)} {pin}\n")
                continue
            found = boundaries[net]
            if found[0] == "net":
                handle.write(f"  load {tcl(cell_name)} {pin} net {tcl(net_name(net))}\n")
            elif found[0] == "port":
                handle.write(f"  load {tcl(cell_name)} {pin} port {tcl(found[1])}\n")
            else:
                handle.write(f"  load {tcl(cell_name)} {pin} pin {tcl(found[1])} {found[2]}\n")
    for port in outputs:
        found = boundaries[port]
        if found[0] != "net":
            sys.exit(f"cones: output {port} is driven from outside the cones")
        handle.write(f"output {tcl(port)} {tcl(net_name(port))}\n")

flops = sum(1 for name in cone if FLOP.match(cells[name][0]))
gates = sum(1 for name in cone if GATE.match(cells[name][0]))
print(f"cones: {len(cone)} cells ({flops} flops, {gates} clock gates, {len(cone) - flops - gates} logic), "
      f"{len(outputs)} outputs, {sum(1 for b in boundaries.values() if b[0] != 'net')} boundary nets")
