#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# Clock trunk wire on the trunk layers, for every clock

import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from common import FINAL_DEF, argument, finish, fail, main
from layout import Layout

CHECK = "clock_trunks"
MIN_SHARE = 0.90


def run():
    path = argument(1, FINAL_DEF)
    layout = Layout(CHECK, path, corner="SS")
    trunk_layers = set(layout.settings_list("rules(trunk_layers)"))
    trunk_rule = layout.setting("rules(trunk_rule)")
    with open("design.json") as handle:
        clocks = [clock["port"] for clock in json.load(handle)["clocks"]]

    # A trunk net drives only buffers and inverters, so it runs from a root (a clock
    # port or a clock gate) to the last buffer level. A net that reaches the clock pin
    # of a register, SRAM or clock gate is a leaf net.
    results = []
    worst = None
    for clock in clocks:
        nets, sinks = layout.clock_network(clock)
        trunk = [net for net in nets if not sinks[net.getName()]]
        if not trunk:
            fail(CHECK, f"cannot run: {clock} has no buffer tree ({len(nets)} nets, all of them leaf nets)")
        wires = layout.routed_wires({net.getName() for net in trunk})
        unrouted = [net.getName() for net in trunk if not any(shape[5] for shape in wires.get(net.getName(), []))]
        if unrouted:
            fail(CHECK, f"cannot run: {len(unrouted)} of {len(trunk)} {clock} trunk nets have no routed wire "
                        f"({unrouted[0]} first)")
        total = 0
        on_trunk_layers = 0
        for shapes in wires.values():
            for layer, *_, length in shapes:
                total += length
                if layer in trunk_layers:
                    on_trunk_layers += length
        share = on_trunk_layers / total
        with_rule = sum(1 for net in trunk if net.getNonDefaultRule() is not None
                        and net.getNonDefaultRule().getName() == trunk_rule)
        print(f"{CHECK}: {clock} {len(trunk)} trunk nets ({with_rule} with {trunk_rule}), "
              f"{layout.um(total):.1f} um, {share:.1%} on {' '.join(sorted(trunk_layers))}")
        results.append(f"{clock} {share:.1%}")
        if worst is None or share < worst:
            worst = share

    text = f"trunk wire on {' and '.join(sorted(trunk_layers))} {', '.join(results)}, at least {MIN_SHARE:.0%} each"
    finish(CHECK, "PASS" if worst >= MIN_SHARE else "FAIL", text)


main(CHECK, run)
