#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# Spare cell groups and revision cells of the ECO-ready base

import fnmatch
import math
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

from common import CHAIN_FILE, FINAL_DEF, ROOT, argument, fail, finish, input_file, main
from layout import Layout

CHECK = "spares"
GRADES = ("8k60", "base")
SHOWN = 5

TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")

# The DEF reader turns FIXED into FIRM, and the writer turns it back.
FIXED = ("FIXED", "FIRM", "LOCKED")


def plain(name):
    return name.replace("\\", "")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def chain_flops(path):
    """How often each flop stands in the chain file."""
    counts = Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or fields[2] not in ("port", "flop", "lockup"):
                fail(CHECK, f"cannot run: {path}:{number} is not a chain entry: {line.strip()}")
            if fields[2] == "flop":
                counts[plain(fields[1])] += 1
    if not counts:
        fail(CHECK, f"cannot run: {path} lists no flops")
    return counts


def pin_channels(layout):
    """SRAM pin channels as the spares see them: the whole row beside an SRAM's pin edge, up
    to the next SRAM or the core's edge and from the core's bottom to the top of the SRAM
    row. Each holds the floorplan's channel and the sliver of lane gap next to it."""
    entries = layout.settings_list("floorplan(macro_groups)")
    core = layout.block.getCoreArea()
    srams = [(inst, box_of(inst)) for inst in layout.block.getInsts() if inst.getMaster().isBlock()]
    top = max(box[3] for _, box in srams)
    channels = {}
    for group, master, _, facing, patterns in zip(*[iter(entries)] * 5):
        members = [(inst, box) for inst, box in srams if inst.getMaster().getName() == master
                   and any(fnmatch.fnmatchcase(plain(inst.getName()), pattern) for pattern in patterns.split())]
        if len(members) != len(patterns.split()):
            fail(CHECK, f"cannot run: SRAM group {group} has {len(members)} of {len(patterns.split())} SRAMs")
        for inst, box in members:
            if facing == "west":
                edge = max([other[2] for _, other in srams if other[2] <= box[0]] + [core.xMin()])
                channel = (edge, core.yMin(), box[0], top)
            else:
                edge = min([other[0] for _, other in srams if other[0] >= box[2]] + [core.xMax()])
                channel = (box[2], core.yMin(), edge, top)
            channels.setdefault(channel, []).append(plain(inst.getName()))
    return [(" and ".join(names), box) for box, names in channels.items()]


def keep_outs(layout):
    """Pin channels, SRAM halos and fences, each as (kind, name, box)."""
    areas = [("pin channel", name, box) for name, box in pin_channels(layout)]
    halo = round(float(layout.setting("floorplan(halo)")) * layout.dbu)
    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_of(inst)
            areas.append(("halo", plain(inst.getName()), (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    entries = layout.settings_list("floorplan(fences)")
    for name in entries[0::3]:
        region = layout.block.findRegion(name)
        if region is None:
            fail(CHECK, f"cannot run: the layout has no fence {name}")
        for box in region.getBoundaries():
            areas.append(("fence", name, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return areas


def trace(layout, net, roots):
    """Follow a net back through buffers and inverters to one of the root ports. Gives the
    port, or None and the reason it was not reached."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, "is unconnected"
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getName() in roots]
        if ports:
            return (ports[0], None) if inversions % 2 == 0 else (None, f"is inverted from {ports[0]}")
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, f"is on {plain(net.getName())} with {len(drivers)} drivers"
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if layout.is_clock_gate(master):
            return None, f"is behind clock gate {plain(inst.getName())}"
        if not TREE_CELL.match(master.getName()):
            return None, f"is on {plain(net.getName())}, driven by {plain(inst.getName())}"
        inversions += bool(INVERTER.match(master.getName()))
        net = inst.findITerm("A").getNet()
    return None, "is more than 64 cells from a port"


def loads(net):
    if net is None:
        return 0
    pins = sum(1 for iterm in net.getITerms() if not iterm.isOutputSignal())
    return pins + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


class Spares:
    def __init__(self, layout):
        self.prefix = layout.setting("spares(prefix)")
        entries = layout.settings_list("spares(mix)")
        self.mix = {kind: (master, int(count)) for kind, master, count in zip(*[iter(entries)] * 3)}
        self.ties = {"tie_lo": layout.setting("spares(tie_low)"), "tie_hi": layout.setting("spares(tie_high)")}
        self.name = re.compile(rf"{re.escape(self.prefix)}g(\d+)_(.+)")
        self.clocks = layout.settings_list("spares(clocks)")
        self.enable_port = layout.setting("scan(enable_port)")
        self.groups = {}
        self.misnamed = []

    def add(self, inst):
        match = self.name.fullmatch(plain(inst.getName()))
        if not match:
            self.misnamed.append(plain(inst.getName()))
            return
        group, rest = match.groups()
        kind = rest if rest in self.ties else self.kind_of(rest)
        self.groups.setdefault(group, []).append((kind, inst))

    def kind_of(self, rest):
        for kind in sorted(self.mix, key=len, reverse=True):
            if re.fullmatch(rf"{re.escape(kind)}_?\d+", rest):
                return kind
        return None

    def cells(self):
        return [inst for members in self.groups.values() for _, inst in members]

    def box(self, group):
        boxes = [box_of(inst) for _, inst in self.groups[group]]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def mix_faults(self, group):
        members = self.groups[group]
        faults = [f"{plain(inst.getName())} is no kind of the mix" for kind, inst in members if kind is None]
        wanted = dict(self.mix)
        wanted.update({kind: (master, 1) for kind, master in self.ties.items()})
        for kind, (master, count) in wanted.items():
            found = [inst for member_kind, inst in members if member_kind == kind]
            if len(found) != count:
                faults.append(f"group {group} has {len(found)} {kind}, not {count}")
            for inst in found:
                if inst.getMaster().getName() != master:
                    faults.append(f"{plain(inst.getName())} is {inst.getMaster().getName()}, not {master}")
        return faults

    def tie_nets(self, group):
        nets = {}
        for kind, inst in self.groups[group]:
            if kind in self.ties:
                output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
                net = output.getNet() if output is not None else None
                if net is not None and plain(net.getName()) == f"{self.prefix}g{group}_{kind[4:]}":
                    nets[kind] = net.getName()
        return nets


def read_edits(path):
    """{instance: {pin: net}} of an edit list's connect lines."""
    edits = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] != "connect" or len(words) != 4:
                fail(CHECK, f"cannot run: {path}:{number} is not an edit: {line.strip()}")
            edits.setdefault(words[1], {})[words[2]] = words[3]
    if not edits:
        fail(CHECK, f"cannot run: {path} holds no edit")
    return edits


def wiring_faults(layout, spares, group, chained, edits):
    """Tied inputs and open outputs of the logic spares, and the flops' clock, enable and chain.

    A spare that the edit list connects is checked pin by pin against the list, and its
    other pins as an unused spare's."""
    ties = spares.tie_nets(group)
    faults = {"wiring": [], "flops": [], "edits": []}
    for kind in ("tie_lo", "tie_hi"):
        if kind not in ties:
            faults["wiring"].append(f"group {group} has no {kind} driving net {spares.prefix}g{group}_{kind[4:]}")
    tied = set(ties.values())
    for kind, inst in spares.groups[group]:
        if kind in spares.ties:
            continue
        name = plain(inst.getName())
        listed = edits.get(name, {})
        for pin, wanted in listed.items():
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            if net is None or plain(net.getName()) != wanted:
                now = plain(net.getName()) if net is not None else "no net"
                faults["edits"].append(f"{name} {pin} is on {now}, the edit list connects it to {wanted}")
        if inst.findITerm("CLK") is not None:
            net = inst.findITerm("D").getNet()
            if "D" not in listed and (net is None or net.getName() not in tied):
                faults["flops"].append(f"{name} has D off its group's ties")
            root, reason = trace(layout, inst.findITerm("CLK").getNet(), spares.clocks)
            if root is None and "CLK" not in listed:
                faults["flops"].append(f"{name} CLK {reason}, not on an ungated leaf of {' or '.join(spares.clocks)}")
            root, reason = trace(layout, inst.findITerm("SE").getNet(), (spares.enable_port,))
            if root is None:
                faults["flops"].append(f"{name} SE {reason}, off the scan enable tree")
            if chained[name] != 1:
                faults["flops"].append(f"{name} stands in {chained[name]} chains, not one")
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getMTerm().getName() in listed:
                continue
            if iterm.isInputSignal() and (net is None or net.getName() not in tied):
                faults["wiring"].append(f"{name} input {iterm.getMTerm().getName()} is off its group's ties")
            if iterm.isOutputSignal() and loads(net):
                faults["wiring"].append(f"{name} output drives {plain(net.getName())}")
        if chained[name]:
            faults["wiring"].append(f"{name} stands in the chain file")
    return faults


def revision_faults(layout):
    prefix = layout.setting("spares(revision_prefix)")
    expected = int(layout.setting("spares(revision_cells)"))
    bits = {}
    for inst in layout.block.getInsts():
        name = plain(inst.getName())
        leaf = name.rsplit(".", 1)[-1]
        if leaf.startswith(prefix):
            bits.setdefault(name[:-len(leaf)], []).append(inst)
    faults = []
    count = sum(len(cells) for cells in bits.values())
    if count != expected or len(bits) != expected // 2:
        faults.append(f"{count} revision cells in {len(bits)} bits, not {expected} in {expected // 2}")
    for parent, cells in sorted(bits.items()):
        types = sorted(inst.getMaster().getType() for inst in cells)
        if types != ["CORE_TIEHIGH", "CORE_TIELOW"]:
            faults.append(f"{parent}* holds {len(cells)} cells, not one tie-high and one tie-low")
            continue
        for inst in cells:
            if inst.getPlacementStatus() not in FIXED:
                faults.append(f"{plain(inst.getName())} is {inst.getPlacementStatus()}, not FIXED")
        first, second = (box_of(inst) for inst in cells)
        gap = max(first[0] - second[2], second[0] - first[2], 0)
        if first[1] != second[1] or gap > max(first[2] - first[0], second[2] - second[0]):
            faults.append(f"{parent}* pair is not side by side in one row")
        driving = [inst for inst in cells
                   if any(loads(iterm.getNet()) for iterm in inst.getITerms() if iterm.isOutputSignal())]
        if len(driving) != 1:
            faults.append(f"{parent}* pair has {len(driving)} cells driving a load, not one")
    return faults, count, len(bits)


def nearest_groups(layout, spares, registers):
    """Manhattan distance from each register's centre to the nearest group's box, and that group."""
    names = sorted(spares.groups, key=int)
    boxes = numpy.array([spares.box(group) for group in names], dtype=float)
    centres = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in map(box_of, registers)])
    x = centres[:, 0:1]
    y = centres[:, 1:2]
    dx = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0)
    dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
    distance = dx + dy
    nearest = distance.argmin(axis=1)
    return [names[index] for index in nearest], distance[numpy.arange(len(registers)), nearest] / layout.dbu


def run():
    path = argument(1, FINAL_DEF)
    chain_path = input_file(CHECK, argument(2, CHAIN_FILE))
    edits = read_edits(input_file(CHECK, sys.argv[3])) if len(sys.argv) > 3 else {}
    layout = Layout(CHECK, path)

    # Settings of the grade and the base, stacked as the base's build stacks them
    for grade in GRADES:
        folder = os.path.join(ROOT, "flow/settings", grade)
        if not os.path.isdir(folder):
            fail(CHECK, f"cannot run: {folder} does not exist")
        for settings in sorted(os.listdir(folder)):
            if settings.endswith(".tcl"):
                layout.tcl(f"source {os.path.join(folder, settings)}")
    if layout.tcl("info exists spares(mix)") != "1":
        fail(CHECK, "cannot run: the base's settings give no spares(mix)")
    if layout.setting("spares(enable)") == "0":
        finish(CHECK, "N/A", "spares(enable) is 0 in the base's settings")

    chained = chain_flops(chain_path)
    reach = float(layout.setting("spares(reach)"))
    share_min = float(layout.setting("spares(share_min)"))
    share_max = float(layout.setting("spares(share_max)"))

    # Cells by role
    spares = Spares(layout)
    registers = []
    placed = 0
    physical = {}
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getName() not in physical:
            physical[master.getName()] = layout.is_physical(master)
        if physical[master.getName()]:
            continue
        if not inst.isPlaced():
            fail(CHECK, f"cannot run: {plain(inst.getName())} is not placed")
        placed += 1
        if plain(inst.getName()).startswith(spares.prefix):
            spares.add(inst)
        elif not layout.is_clock_gate(master) and any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms()):
            registers.append(inst)
    if not spares.groups:
        fail(CHECK, f"no spare group in {path} (no cell named {spares.prefix}g<NN>_*)")
    faults = {kind: [] for kind in ("share", "mix", "keep-out", "status", "wiring", "flops", "edits", "revision",
                                    "reach")}
    faults["mix"].extend(f"{name} is named outside the scheme" for name in spares.misnamed)

    # Share of the placed cells
    count = len(spares.cells()) + len(spares.misnamed)
    share = count / placed
    print(f"{CHECK}: placed cells, every placed cell but the SRAMs, taps, fill and decap cells, "
          f"with the spares and their ties: {placed:,}")
    print(f"{CHECK}: {count} spares and ties in {len(spares.groups)} groups, {share:.2%} of the placed cells "
          f"({share_min:.1%} to {share_max:.1%})")
    if not share_min <= share <= share_max:
        faults["share"].append(f"spares are {share:.2%} of the placed cells, outside {share_min:.1%} to {share_max:.1%}")

    # Keep-out areas
    areas = keep_outs(layout)
    floorplan_channel = float(layout.setting("floorplan(pin_channel)"))
    for kind, name, box in areas:
        if kind == "pin channel":
            print(f"{CHECK}: pin channel of {name} ({layout.um(box[0]):.3f}, {layout.um(box[1]):.3f}) to "
                  f"({layout.um(box[2]):.3f}, {layout.um(box[3]):.3f}) um, {layout.um(box[2] - box[0]):.2f} um wide "
                  f"against the floorplan's {floorplan_channel:g} um")
    for inst in spares.cells():
        box = box_of(inst)
        for kind, name, area in areas:
            if overlaps(box, area):
                faults["keep-out"].append(f"{plain(inst.getName())} overlaps the {kind} of {name}")
        if inst.getPlacementStatus() not in FIXED:
            faults["status"].append(f"{plain(inst.getName())} is {inst.getPlacementStatus()}, not FIXED")

    # Groups
    for group in sorted(spares.groups, key=int):
        faults["mix"].extend(spares.mix_faults(group))
        for kind, found in wiring_faults(layout, spares, group, chained, edits).items():
            faults[kind].extend(found)

    # Reach
    # Registers in a pin channel or over an SRAM have no group within reach by design, and
    # are left out.
    excluded = [box for kind, _, box in areas if kind == "pin channel"]
    excluded += [box_of(inst) for inst in layout.block.getInsts() if inst.getMaster().isBlock()]
    outside = []
    for inst in registers:
        x0, y0, x1, y1 = box_of(inst)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in excluded):
            outside.append(inst)
    if not outside:
        fail(CHECK, f"cannot run: {path} has no register outside the pin channels")
    nearest, distance = nearest_groups(layout, spares, outside)
    order = numpy.argsort(distance)
    worst = order[-1]
    percentile = distance[order[math.ceil(0.95 * len(order)) - 1]]
    for index in order[::-1]:
        if distance[index] <= reach:
            break
        faults["reach"].append(f"{plain(outside[index].getName())} is {distance[index]:.1f} um from "
                               f"group {nearest[index]}, over {reach:g} um")

    # Revision cells
    found, revision_count, revision_bits = revision_faults(layout)
    faults["revision"].extend(found)

    # Table
    print(f"{CHECK}: {len(outside):,} registers outside the pin channels ({len(registers) - len(outside)} in a channel or over an SRAM, left out), "
          f"distance to the nearest group worst {distance[worst]:.1f} um, 95th percentile {percentile:.1f} um, "
          f"reach {reach:g} um, {len(faults['reach'])} beyond")
    print(f"{CHECK}: worst register {plain(outside[worst].getName())}, {distance[worst]:.1f} um from group "
          f"{nearest[worst]}")
    print(f"{'group':>6} {'cells':>5} {'flops':>5}  {'at x, y (um)':>16}  {'size (um)':>11}  "
          f"{'registers':>9}  {'farthest (um)':>13}")
    for group in sorted(spares.groups, key=int):
        box = spares.box(group)
        mine = distance[[index for index, name in enumerate(nearest) if name == group]]
        flops = sum(1 for _, inst in spares.groups[group] if inst.findITerm("CLK") is not None)
        farthest = f"{mine.max():.1f}" if len(mine) else "-"
        print(f"{group:>6} {len(spares.groups[group]):>5} {flops:>5}  "
              f"{layout.um(box[0]):>7.2f}, {layout.um(box[1]):>6.2f}  "
              f"{layout.um(box[2] - box[0]):>5.2f} x {layout.um(box[3] - box[1]):.2f}  {len(mine):>9}  {farthest:>13}")
    print(f"{CHECK}: {revision_count} revision cells in {revision_bits} bits")

    for kind, found in faults.items():
        for text in found[:SHOWN]:
            print(f"{CHECK}: {kind}: {text}")
        if len(found) > SHOWN:
            print(f"{CHECK}: {kind}: {len(found) - SHOWN} more")
    total = sum(len(found) for found in faults.values())
    summary = (f"{len(spares.groups)} groups, {count} spares and ties, {share:.2%} of {placed:,} placed cells, "
               f"registers at most {distance[worst]:.1f} um from a group (95th percentile {percentile:.1f} um, "
               f"reach {reach:g} um)")
    if total:
        kinds = ", ".join(f"{len(found)} {kind}" for kind, found in faults.items() if found)
        first = next(found[0] for found in faults.values() if found)
        finish(CHECK, "FAIL", f"{kinds} faults in {summary}, first {first}")
    used = sum(1 for name in edits if name.startswith(spares.prefix))
    listed = f", {used} spares wired as the edit list connects them" if edits else ""
    finish(CHECK, "PASS", f"{summary}, each group the mix with its ties, none on a pin channel, halo or fence, "
                          f"{revision_count} revision cells in {revision_bits} pairs{listed}")


main(CHECK, run)
