#!/usr/bin/env python3
"""Edit list of release 1.4's metal-only change, from release 1.3's final netlist and DEF.

Every term of the new logic is looked up by function: all nets are evaluated on random
register states and compared with the RTL's expression of the term, and of the nets that
give it the one with its wire lowest and nearest the spare is taken. The gates then come
from the spare group that shares the error flags' clock leaf, the read term from the
group nearest the response register, and the release field from the revision pairs.
"""

import argparse
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))

from netlist import WIDTH, Netlist
from wires import shapes

sys.path.insert(0, __import__("os").path.join(__import__("os").path.dirname(__import__("os").path.abspath(__file__)),
                                               "../../base/trial"))
from deftext import entries, read_lines

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="release 1.3's final netlist")
parser.add_argument("--def", dest="def_file", required=True, help="release 1.3's final DEF")
parser.add_argument("--release", required=True, help="the new release field, for example 0x14")
parser.add_argument("--out", required=True)
parser.add_argument("--cone", required=True, help="table of the terms and the nets that give them")
args = parser.parse_args()

MASK = (1 << WIDTH) - 1
PREFIX = "eco14_"

# Placement
places = {}
with open(args.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = inside and re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
if not places:
    sys.exit("edits: no components in the DEF")


# Top metal of each net's wire. The router may tap a kept wire on any of its layers, so a
# term is taken from a net whose wire stays low: a tap from V5 up would change a mask that
# the change must leave alone.
top_layer = {}
for name, entry in entries(read_lines(args.def_file), "NETS").items():
    segments, vias, patches = shapes(entry)
    layers = [int(item[0][1:]) for item in segments | patches] + [int(via[0][4]) for via in vias]
    top_layer[name.replace("\\", "")] = max(layers, default=0)
HIGHEST = 5


def gap(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


netlist = Netlist(args.netlist)

# Random register states
# Decode flops and the reset are mostly low, so that products of their inverses are
# exercised too.
netlist.randomize(seed=1)
generator = random.Random(7)


def sparse(share):
    word = 0
    for bit in range(WIDTH):
        if generator.random() < share:
            word |= 1 << bit
    return word


KINDS = ["id", "status", "error", "commit", "rate", "fixed", "class_map", "luma_sets", "chroma_sets",
         "new_luma", "new_chroma"]
for kind in KINDS:
    netlist.set_state(f"u_regs.kind_{kind}", sparse(0.12))
netlist.set_state("u_core_reset_sync.sync_stage", sparse(0.15))


def register(name):
    return netlist.state(f"u_regs.{name}")


kind = {name: register(f"kind_{name}") for name in KINDS}
state = [register(f"state[{bit}]") for bit in range(3)]
execute = state[1] & ~state[0] & ~state[2] & MASK
access_write = register("access_write")
window_open = register("window_open")
kind_new = kind["new_luma"] | kind["new_chroma"]
kind_window = kind["fixed"] | kind["class_map"] | kind["luma_sets"] | kind["chroma_sets"] | kind_new
kind_register = kind["id"] | kind["status"] | kind["error"] | kind["commit"] | kind["rate"]
read_only = kind["id"] | kind["status"] | kind["luma_sets"] | kind["chroma_sets"]
access_reject = (~(kind_window | kind_register) | (access_write & read_only)
                 | (access_write & kind_new & ~window_open) | (access_write & kind["commit"] & ~window_open)) & MASK
register_access = execute & ~(kind_window & ~access_reject) & MASK
clear_enable = register_access & access_write & kind["error"] & register("access_wstrb[0]")
core_reset = netlist.state("u_core_reset_sync.sync_stage")

# The response register's D today, as the reference for the read term
response = netlist.register("u_regs.rsp_rdata[5]")
response_d = netlist.cells[response][1]["D"]

TERMS = [
    ("register_access_n", ~register_access & MASK, "register_access, inverted"),
    ("kind_window", kind_window, "kind_window"),
    ("kind_register_n", ~kind_register & MASK, "no register decode (ID, STATUS, ERROR, COMMIT, RATE)"),
    ("clear_enable", clear_enable, "clear enable of the error flags"),
    ("wdata5_n", ~register("access_wdata[5]") & MASK, "access_wdata[5], inverted"),
    ("core_reset", core_reset, "core_reset"),
    ("kind_error", kind["error"], "kind_error"),
    ("access_write_n", ~access_write & MASK, "access_write, inverted"),
]

# Nets by function
signatures = {}
for net in netlist.driver:
    try:
        signatures[net] = netlist.value(net)
    except SystemExit:
        pass

CLOCK_NET = re.compile(r"^(clknet_|net_clk|.*_clk$)")


def usable(net):
    if CLOCK_NET.match(net) or "scan_enable" in net or net.startswith("spare_"):
        return False
    return all(not netlist.cells[cell][0].startswith(("ICG", "TIE")) and pin not in ("CLK", "SE")
               for cell, pin in netlist.loads.get(net, []))


def pins_of(net):
    cells = [netlist.driver[net][0]] if net in netlist.driver else []
    return cells + [cell for cell, _ in netlist.loads.get(net, [])]


def nearest_net(term, value, point):
    hits = [net for net, signature in signatures.items() if signature == value and usable(net)]
    low = [net for net in hits if top_layer.get(net, 0) <= HIGHEST]
    if not low:
        sys.exit(f"edits: no net of release 1.3 with its wire on M{HIGHEST} or below gives {term} "
                 f"({len(hits)} nets give it)")
    return min(low, key=lambda net: (top_layer.get(net, 0) > 3,
                                     min(gap(point, places[cell]) for cell in pins_of(net) if cell in places),
                                     len(netlist.loads.get(net, []))))


# Spare groups
groups = {}
for name, place in places.items():
    match = re.match(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$", name)
    if match:
        groups.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append(name)
for group in groups.values():
    for names in group.values():
        names.sort()


def centre(group):
    points = [places[name] for names in groups[group].values() for name in names]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# The bit's group shares the flags' clock leaf, the nearest such group being taken.
flags = [netlist.register(f"u_regs.error_flags[{bit}]") for bit in range(5)]
flag_leaves = {netlist.cells[flag][1]["CLK"] for flag in flags}
flag_point = (sum(places[flag][0] for flag in flags) / 5, sum(places[flag][1] for flag in flags) / 5)
candidates = [group for group in groups if any(netlist.cells[flop][1]["CLK"] in flag_leaves
                                               for flop in groups[group].get("flop", []))]
if not candidates:
    sys.exit("edits: no spare group has a flop on the error flags' clock leaf")
state_group = min(candidates, key=lambda group: gap(centre(group), flag_point))
response_point = places[response]
read_group = min(groups, key=lambda group: gap(centre(group), response_point))

taken = set()


def take(group, kind_name):
    for name in groups[group].get(kind_name, []):
        if name not in taken:
            taken.add(name)
            return name
    sys.exit(f"edits: group {group} has no free {kind_name}")


# The bit's flop: the one on the flags' leaf whose chain neighbours are nearest
flop = min((name for name in groups[state_group]["flop"] if netlist.cells[name][1]["CLK"] in flag_leaves),
           key=lambda name: gap(places[name], flag_point))
taken.add(flop)
flop_pins = netlist.cells[flop][1]
flop_output = flop_pins["QN"]

lines = []
cone = []


def connect(inst, pin, net, reason):
    lines.append(f"connect {inst} {pin} {net}  # {reason}")


def term_net(term, point):
    for name, value, text in TERMS:
        if name == term:
            net = nearest_net(term, value, point)
            cone.append((text, net, netlist.driver[net][0], netlist.cells[netlist.driver[net][0]][0],
                         f"M{top_layer.get(net, 0)}"))
            return net
    raise KeyError(term)


point = centre(state_group)
inverter = take(state_group, "inv")
data_inverter = take(state_group, "inv")
clear_gate = take(state_group, "nand2")
set_gate = take(state_group, "nor2")
sum_gate = take(state_group, "aoi22")
reset_gate = take(state_group, "nor2")
read_point = centre(read_group)
product_gate = take(read_group, "nand2")
product_inverter = take(read_group, "inv")
response_gate = take(read_group, "aoi21")
response_inverter = take(read_group, "inv")

bit = PREFIX + "error_unmapped"
not_clear = PREFIX + "clear5_n"
set_part = PREFIX + "set5_part"
next_n = PREFIX + "error5_next_n"
next_state = PREFIX + "error5_next"
data = PREFIX + "wdata5"
read_n = PREFIX + "read5_n"
read = PREFIX + "read5"
response_next_n = PREFIX + "rsp_rdata5_next_n"
response_next = PREFIX + "rsp_rdata5_next"

lines.append(f"# Release 1.4 edit list, written by eco/metal/edits.py from {args.netlist} and {args.def_file}")
lines.append("# connect INSTANCE PIN NET, with names as the netlist prints them; a pin leaves its old net")
lines.append(f"# ERROR bit 5 in {flop} (group {state_group}, clock {flop_pins['CLK']}),"
             f" read term in group {read_group}")

# Next state
connect(inverter, "A", flop_output, "error_flags[5] from the flop's QN")
connect(inverter, "Y", bit, "error_flags[5]")
connect(data_inverter, "A", term_net("wdata5_n", point), "write data bit 5, inverted")
connect(data_inverter, "Y", data, "write data bit 5")
connect(clear_gate, "A", term_net("clear_enable", point), "clear enable of the error flags")
connect(clear_gate, "B", data, "write data bit 5")
connect(clear_gate, "Y", not_clear, "not clear5")
connect(set_gate, "A", term_net("register_access_n", point), "register_access inverted")
connect(set_gate, "B", term_net("kind_window", point), "kind_window")
connect(set_gate, "Y", set_part, "register_access and no window decode")
connect(sum_gate, "A1", bit, "held: error_flags[5]")
connect(sum_gate, "A2", not_clear, "held: not clear5")
connect(sum_gate, "B1", set_part, "set: register access, no window decode")
connect(sum_gate, "B2", term_net("kind_register_n", point), "set: no register decode")
connect(sum_gate, "Y", next_n, "next state before reset, inverted")
connect(reset_gate, "A", term_net("core_reset", point), "core reset")
connect(reset_gate, "B", next_n, "next state before reset, inverted")
connect(reset_gate, "Y", next_state, "next state of error_flags[5]")
connect(flop, "D", next_state, "error_flags[5] takes its next state, off the group's tie")

# Read term
connect(product_gate, "A", term_net("kind_error", read_point), "kind_error")
connect(product_gate, "B", bit, "error_flags[5]")
connect(product_gate, "Y", read_n, "not (kind_error and error_flags[5])")
connect(product_inverter, "A", read_n, "kind_error and error_flags[5], inverted")
connect(product_inverter, "Y", read, "kind_error and error_flags[5]")
connect(response_gate, "A1", read, "read term: kind_error and error_flags[5]")
connect(response_gate, "A2", term_net("access_write_n", read_point), "read term: not access_write")
connect(response_gate, "B", response_d, "release 1.3's next state of rsp_rdata[5]")
connect(response_gate, "Y", response_next_n, "old next state or the read term, inverted")
connect(response_inverter, "A", response_next_n, "old next state or the read term, inverted")
connect(response_inverter, "Y", response_next, "old next state or the read term")
connect(response, "D", response_next, f"rsp_rdata[5] off {response_d}, which now feeds the AOI21")
cone.append(("rsp_rdata[5] next state", response_d, netlist.driver[response_d][0],
             netlist.cells[netlist.driver[response_d][0]][0], f"M{top_layer.get(response_d, 0)}"))

# Release field
release = int(args.release, 16)
for index in range(8, 16):
    stem = f"u_regs.rev_bit_{index}"
    high, low = f"{stem}.rev_tie_hi", f"{stem}.rev_tie_lo"
    if high not in netlist.cells or low not in netlist.cells:
        sys.exit(f"edits: no revision pair {stem}")
    high_net, low_net = netlist.cells[high][1].get("H", ""), netlist.cells[low][1].get("L", "")
    loaded = [net for net in (high_net, low_net) if netlist.loads.get(net)]
    if len(loaded) != 1:
        sys.exit(f"edits: revision pair {stem} drives {len(loaded)} loaded nets")
    now = 1 if loaded[0] == high_net else 0
    wanted = (release >> (index - 8)) & 1
    if now == wanted:
        continue
    giver, giver_pin, taker, taker_pin = (high, "H", low, "L") if now else (low, "L", high, "H")
    bit_net, idle_net = (high_net, low_net) if now else (low_net, high_net)
    connect(taker, taker_pin, bit_net, f"ID[{index}] from {now} to {wanted}")
    if idle_net:
        connect(giver, giver_pin, idle_net, f"the idle net of ID[{index}]'s pair moves to the cell that gives it up")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(args.cone, "w") as handle:
    handle.write("# term\tnet\tdriver\tcell\ttop metal\n")
    for entry in cone:
        handle.write("\t".join(entry) + "\n")
    for name in sorted(taken):
        handle.write(f"spare\t{name}\t{places[name][0]:.3f}\t{places[name][1]:.3f}\n")
print(f"edits: {sum(1 for line in lines if line.startswith('connect'))} connections, groups {state_group} and "
      f"{read_group}, {len(taken)} spares, into {args.out}")
