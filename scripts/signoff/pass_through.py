#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# Pass-through bus: two fab_clk register stages of 513 flops, each in its fence

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from common import FINAL_DEF, argument, finish, fail, main
from layout import Layout

CHECK = "pass_through"
BITS = 513
CLOCK = "fab_clk"


class Netlist:
    """Functional connectivity of the layout. Scan inputs and enables are left out, so
    every flop is seen through its D pin, as in functional mode."""

    def __init__(self, layout):
        self.layout = layout
        self.scan_pins = {layout.setting("scan(input_pin)"), layout.setting("scan(enable_pin)")}
        flop_map = layout.settings_list("scan(flop_map)")
        self.register_functions = set(flop_map)

    def is_register(self, inst):
        return inst.getMaster().getName().split("_")[0] in self.register_functions

    def is_sequential(self, inst):
        master = inst.getMaster()
        return master.isBlock() or any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())

    def forward(self, net):
        """Registers (by D pin) and output ports that the net reaches through logic."""
        registers, ports = set(), set()
        pending, seen = [net], set()
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            ports.update(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
            for iterm in net.getITerms():
                if iterm.isOutputSignal() or iterm.getMTerm().getName() in self.scan_pins:
                    continue
                inst = iterm.getInst()
                if self.is_sequential(inst):
                    if self.is_register(inst):
                        registers.add(inst.getName())
                    continue
                pending.extend(output.getNet() for output in inst.getITerms()
                               if output.isOutputSignal() and output.getNet() is not None)
        return registers, ports

    def backward(self, net):
        """Registers and input ports that drive the net through logic."""
        registers, ports = set(), set()
        pending, seen = [net], set()
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            ports.update(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT")
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if self.is_sequential(inst):
                    if self.is_register(inst):
                        registers.add(inst.getName())
                    continue
                pending.extend(source.getNet() for source in inst.getITerms()
                               if source.isInputSignal() and source.getNet() is not None)
        return registers, ports

    def output_net(self, name):
        inst = self.layout.block.findInst(name)
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return iterm.getNet()
        return None


def port_bits(layout, prefix):
    """Valid and data ports of one side, by bit: valid first, then data 0 upwards."""
    bits = {}
    for bterm in layout.block.getBTerms():
        name = bterm.getName()
        if name == f"{prefix}_valid":
            bits[-1] = bterm
        match = re.fullmatch(rf"{prefix}_data\[(\d+)\]", name)
        if match:
            bits[int(match.group(1))] = bterm
    return bits


def fences(layout):
    """Fence boxes by the edge the fence stands on, from the flow's settings."""
    entries = layout.settings_list("floorplan(fences)")
    by_side = {}
    for name, side in zip(entries[0::3], entries[1::3]):
        region = layout.block.findRegion(name)
        if region is None:
            fail(CHECK, f"cannot run: the layout has no fence {name}")
        by_side[side] = (name, [box for box in region.getBoundaries()])
    return by_side


def inside(layout, inst_name, boxes):
    box = layout.block.findInst(inst_name).getBBox()
    return any(fence.xMin() <= box.xMin() and box.xMax() <= fence.xMax() and fence.yMin() <= box.yMin()
               and box.yMax() <= fence.yMax() for fence in boxes)


def run():
    path = argument(1, FINAL_DEF)
    layout = Layout(CHECK, path, corner="SS")
    netlist = Netlist(layout)
    inputs = port_bits(layout, "pt_in")
    outputs = port_bits(layout, "pt_out")
    if len(inputs) != BITS or len(outputs) != BITS:
        fail(CHECK, f"cannot run: {len(inputs)} pt_in and {len(outputs)} pt_out ports, not {BITS} each")

    # Trace each bit from its input port through logic to the first stage, from there
    # to the second, and back from its output port to the second.
    faults = []
    first, second = {}, {}
    for bit in sorted(inputs):
        name = inputs[bit].getName()
        registers, ports = netlist.forward(inputs[bit].getNet())
        if ports:
            faults.append(f"{name} reaches {sorted(ports)[0]} through logic alone")
        if len(registers) != 1:
            faults.append(f"{name} reaches {len(registers)} flops, not one")
            continue
        first[bit] = registers.pop()
        registers, _ = netlist.forward(netlist.output_net(first[bit]))
        registers.discard(first[bit])
        if len(registers) != 1:
            faults.append(f"first stage flop {first[bit]} of {name} feeds {len(registers)} flops, not one")
            continue
        second[bit] = registers.pop()
        registers, ports = netlist.backward(outputs[bit].getNet())
        out_name = outputs[bit].getName()
        if registers != {second[bit]} or ports:
            faults.append(f"{out_name} is driven by {sorted(registers) + sorted(ports)}, not by {second[bit]} alone")

    stages = [set(first.values()), set(second.values())]
    if len(stages[0]) != len(first) or len(stages[1]) != len(second):
        faults.append("two bits share a flop")
    if stages[0] & stages[1]:
        faults.append(f"{len(stages[0] & stages[1])} flops are in both stages")

    # Clocks and fences
    _, sinks = layout.clock_network(CLOCK)
    clocked = {iterm.getInst().getName() for pins in sinks.values() for iterm in pins}
    for stage in stages:
        for name in sorted(stage - clocked)[:3]:
            faults.append(f"{name} is not clocked by {CLOCK}")
    fence_by_side = fences(layout)
    for stage, side in zip(stages, ("west", "east")):
        if side not in fence_by_side:
            fail(CHECK, f"cannot run: no fence on the {side} edge")
        fence_name, boxes = fence_by_side[side]
        outside = sorted(name for name in stage if not inside(layout, name, boxes))
        if outside:
            faults.append(f"{len(outside)} flops of the {side} stage are outside fence {fence_name} ({outside[0]} first)")

    for fault in faults[:10]:
        print(f"{CHECK}: {fault}")
    # The structure fixes the latency at two fab_clk edges, and the testbench asserts
    # it in every run, so it is not simulated here.
    if faults:
        text = f"{len(faults)} faults in the stages of {len(stages[0])} and {len(stages[1])} flops, first {faults[0]}"
    else:
        text = (f"two stages of {len(stages[0])} and {len(stages[1])} {CLOCK} flops in fences "
                f"{' and '.join(name for name, _ in fence_by_side.values())}, "
                f"latency two {CLOCK} edges by structure (simulated by the testbench, not here)")
    finish(CHECK, "PASS" if not faults and len(stages[0]) == BITS and len(stages[1]) == BITS else "FAIL", text)


main(CHECK, run)
