#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# One fault planted in a copy of a layout, written as DEF or as a Verilog netlist

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts/signoff"))

import odb

from common import ROOT, fail, finish, main
from layout import Layout

CHECK = "plant"


def chain_flops(path, chain):
    with open(path) as handle:
        return [fields[1] for fields in (line.split() for line in handle if not line.startswith("#"))
                if int(fields[0]) == chain and fields[2] == "flop"]


def find_inst(layout, name):
    inst = layout.block.findInst(name)
    if inst is None:
        inst = next((candidate for candidate in layout.block.getInsts()
                     if candidate.getName().replace("\\", "") == name), None)
    if inst is None:
        fail(CHECK, f"no instance {name}")
    return inst


def reconnect(iterm, net):
    iterm.disconnect()
    if net is not None:
        iterm.connect(net)


def tie_low(layout, iterm):
    """Drive a pin from a new tie cell, as a cut wire to ground would."""
    master = layout.design.getDb().findMaster("TIELOx1_ASAP7_75t_L")
    tie = odb.dbInst.create(layout.block, master, "fault_tie")
    net = odb.dbNet.create(layout.block, "fault_tie_net")
    tie.findITerm("L").connect(net)
    reconnect(iterm, net)


def scan_cut(layout, chain_file):
    flops = chain_flops(chain_file, 5)
    flop = find_inst(layout, flops[len(flops) // 2])
    tie_low(layout, flop.findITerm("SI"))
    print(f"plant: chain 5 cut before flop {len(flops) // 2}, {flop.getName()}")


def scan_order(layout, chain_file):
    """Flops 100 and 101 of chain 9 change places, so the chain keeps its length."""
    flops = chain_flops(chain_file, 9)
    first, second, third = (find_inst(layout, name) for name in flops[100:103])
    into_first, into_second, into_third = (inst.findITerm("SI").getNet() for inst in (first, second, third))
    reconnect(second.findITerm("SI"), into_first)
    reconnect(first.findITerm("SI"), into_third)
    reconnect(third.findITerm("SI"), into_second)
    print(f"plant: chain 9 flops {first.getName()} and {second.getName()} swapped")


def register_behind(layout, port_name):
    """The register that drives a port through buffers and inverters."""
    net = layout.block.findBTerm(port_name).getNet()
    for _ in range(16):
        driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
        inst = driver.getInst()
        if inst.findITerm("CLK") is not None:
            return inst
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    fail(CHECK, f"no register behind {port_name}")


def reset_lost(layout):
    """dec_valid's register takes its own output, so it keeps its unknown start value."""
    flop = register_behind(layout, "dec_valid")
    reconnect(flop.findITerm("D"), flop.findITerm("QN").getNet())
    print(f"plant: {flop.getName()} holds its own output, without reset")


def slvt(layout):
    cells = [inst for inst in layout.block.getInsts()
             if not inst.getMaster().isBlock() and not layout.is_physical(inst.getMaster())]
    swapped = 0
    for inst in cells:
        name = inst.getMaster().getName()
        if swapped >= 0.35 * len(cells) or not name.endswith("_L"):
            continue
        twin = layout.design.getDb().findMaster(name[:-2] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"plant: {swapped} of {len(cells)} cells moved to SLVT")


def reserved_track(layout):
    """A VDD strap on the fifth reserved M7 track."""
    layer = layout.db_tech.findLayer("M7")
    grid = layout.block.findTrackGrid(layer)
    positions = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
    every = int(layout.setting("rules(reserved_every)"))
    track = positions[4 * every]
    net = layout.block.findNet("VDD")
    wire = odb.dbSWire.create(net, "ROUTED")
    half = layer.getWidth() // 2
    die = layout.block.getDieArea()
    if layer.getDirection() == "VERTICAL":
        odb.dbSBox.create(wire, layer, track - half, die.yMin() + 2000, track + half, die.yMin() + 12000, "STRIPE")
    else:
        odb.dbSBox.create(wire, layer, die.xMin() + 2000, track - half, die.xMin() + 12000, track + half, "STRIPE")
    print(f"plant: VDD strap on reserved M7 track {layout.um(track):g} um")


def padding(layout):
    """A padded cell moved right until it touches its neighbour."""
    site = layout.block.getRows()[0].getSite().getWidth()
    rows = {}
    for inst in layout.block.getInsts():
        if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER":
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    for cells in rows.values():
        cells.sort(key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(cells, cells[1:]):
            if (layout.signal_pins(left.getMaster()) >= 5 and not left.isFixed()
                    and right.getBBox().xMin() - left.getBBox().xMax() == site):
                x, y = left.getLocation()
                left.setLocation(x + site, y)
                print(f"plant: {left.getName()} moved against {right.getName()}")
                return
    fail(CHECK, "no padded cell one site from its neighbour")


def floorplan_rows(layout):
    """The top tenth of the rows taken away, which shrinks the core."""
    rows = sorted(layout.block.getRows(), key=lambda row: row.getOrigin()[1])
    for row in rows[-len(rows) // 10:]:
        odb.dbRow.destroy(row)
    print(f"plant: {len(rows) // 10} of {len(rows)} rows removed")


def pass_through_fence(layout):
    """One east stage flop moved to the middle of the die, out of its fence."""
    inst = register_behind(layout, "pt_out_data[100]")
    die = layout.block.getDieArea()
    inst.setLocation((die.xMin() + die.xMax()) // 2, inst.getLocation()[1])
    print(f"plant: {inst.getName()} moved to the middle of the die")


def pass_through_bypass(layout):
    """East stage flop of bit 7 fed from the input port, skipping the west stage."""
    port_net = layout.block.findBTerm("pt_in_data[7]").getNet()
    flop = register_behind(layout, "pt_out_data[7]")
    reconnect(flop.findITerm("D"), port_net)
    print(f"plant: {flop.getName()} takes pt_in_data[7] directly")


def spare_in_channel(layout):
    """The first spare flop moved into the middle of the pin channel west of the second
    table SRAM."""
    layout.tcl(f"source {os.path.join(ROOT, 'flow/settings/base/spares.tcl')}")
    prefix = layout.setting("spares(prefix)")
    flop = min((inst for inst in layout.block.getInsts()
                if inst.getName().startswith(prefix) and inst.findITerm("CLK") is not None),
               key=lambda inst: inst.getName(), default=None)
    if flop is None:
        fail(CHECK, f"no spare flop ({prefix}*) in the layout")
    sram = find_inst(layout, "u_cand_table.u_cand_ram1.u_macro").getBBox()
    channel = round(float(layout.setting("floorplan(pin_channel)")) * layout.dbu)
    middle = (sram.yMin() + sram.yMax()) // 2
    row = min(layout.block.getRows(), key=lambda row: abs(row.getOrigin()[1] - middle))

    # The spare is fixed, and the database moves no fixed cell.
    status = flop.getPlacementStatus()
    flop.setPlacementStatus("PLACED")
    flop.setOrient(row.getOrient())
    flop.setLocation(sram.xMin() - channel // 2, row.getOrigin()[1])
    flop.setPlacementStatus(status)
    print(f"plant: {flop.getName()} moved into the pin channel of u_cand_table.u_cand_ram1.u_macro")


def run():
    fault, source, out = sys.argv[1:4]
    chain_file = sys.argv[4] if len(sys.argv) > 4 else None
    layout = Layout(CHECK, source, corner="SS" if out.endswith(".v") else None)
    edits = {
        "scan_cut": lambda: scan_cut(layout, chain_file),
        "scan_order": lambda: scan_order(layout, chain_file),
        "reset_lost": lambda: reset_lost(layout),
        "slvt": lambda: slvt(layout),
        "reserved_track": lambda: reserved_track(layout),
        "padding": lambda: padding(layout),
        "floorplan_rows": lambda: floorplan_rows(layout),
        "pass_through_fence": lambda: pass_through_fence(layout),
        "pass_through_bypass": lambda: pass_through_bypass(layout),
        "spare_in_channel": lambda: spare_in_channel(layout),
    }
    edits[fault]()
    if out.endswith(".v"):
        layout.tcl(f"write_verilog {out}")
    else:
        layout.tcl(f"write_def {out}")
    finish(CHECK, "PASS", f"{fault} written to {out}")


main(CHECK, run)
