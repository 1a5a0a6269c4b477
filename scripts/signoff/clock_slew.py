#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# Slew on clock paths against the SDC's clock-path limit, in every mode and corner

import glob
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from openroad import Timing

from common import FINAL_DEF, argument, finish, fail, input_file, main
from clock_timing import corner_session, extract, modes, option, run_corners

CHECK = "clock_slew"


def mode_files(folder, files):
    """The SDC files that a mode reads, with those they source from the same folder."""
    found = []
    pending = [os.path.join(folder, os.path.basename(name)) for name in files]
    while pending:
        path = pending.pop(0)
        if path in found:
            continue
        if not os.path.isfile(path):
            fail(CHECK, f"cannot run: {path} does not exist")
        found.append(path)
        with open(path) as handle:
            for name in re.findall(r"^\s*source\s+\S*?([\w.]+\.sdc)\s*$", handle.read(), flags=re.M):
                pending.append(os.path.join(folder, name))
    return found


def clock_path_limits(files):
    """Limit in ps for each clock, from every set_max_transition -clock_path in the files."""
    with open("design.json") as handle:
        all_clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
    limits = {}
    for sdc in files:
        with open(sdc) as handle:
            for number, line in enumerate(handle, 1):
                command = line.split("#", 1)[0]
                if "set_max_transition" not in command or "-clock_path" not in command:
                    continue
                match = re.match(r"\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s+(.*)$", command)
                if not match:
                    fail(CHECK, f"cannot run: {sdc}:{number} is not read: {line.strip()}")
                value = float(match.group(1))
                objects = match.group(2)
                if "all_clocks" in objects:
                    clocks = all_clocks
                else:
                    found = re.search(r"get_clocks\s+\{?([^\]}]*)\}?\]", objects)
                    if not found:
                        fail(CHECK, f"cannot run: {sdc}:{number} names no clock: {line.strip()}")
                    clocks = found.group(1).split()
                for clock in clocks:
                    limits[clock] = min(value, limits.get(clock, value))
    return limits


def measure_corner(path, corner, mode, folder, spef, limits):
    sdc_files = [os.path.join(folder, os.path.basename(name)) for name in modes()[mode]]
    layout = corner_session(CHECK, path, corner, sdc_files, spef)
    timing = Timing(layout.design)
    for clock, limit in sorted(limits.items()):
        nets, _ = layout.clock_network(clock)
        worst = 0.0
        worst_pin = ""
        over = 0
        pins = 0
        for net in nets:
            for iterm in net.getITerms():
                slew = timing.getPinSlew(iterm, Timing.Max) * 1e12
                pins += 1
                if slew > limit:
                    over += 1
                if slew > worst:
                    worst = slew
                    worst_pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        print(f"{CHECK}: mode {mode} corner {corner} clock {clock} worst {worst:.1f} limit {limit:g} "
              f"over {over} pins {pins} at {worst_pin}")
    finish(CHECK, "PASS", f"{mode} {corner} measured")


def run():
    path = input_file(CHECK, argument(1, FINAL_DEF))
    folder = option("--constraints", "constraints")
    if not os.path.isdir(folder):
        fail(CHECK, f"cannot run: {folder} does not exist")
    limits = {mode: clock_path_limits(mode_files(folder, files)) for mode, files in modes().items()}
    # A limit given by the build (--limit PS) holds on every clock in every mode, beside or
    # in place of the SDC's: release 1.5's build gives the specification's clock-pin slew,
    # so that its gated SRAM branches are read at every corner.
    given = option("--limit")
    if given:
        try:
            value = float(given)
        except ValueError:
            fail(CHECK, f"cannot run: --limit {given} is not a number of ps")
        with open("design.json") as handle:
            every_clock = [clock["port"] for clock in json.load(handle)["clocks"]]
        for mode in limits:
            for clock in every_clock:
                limits[mode][clock] = min(value, limits[mode].get(clock, value))
    if option("--corner"):
        mode = option("--mode")
        measure_corner(path, option("--corner"), mode, folder, option("--spef"), limits[mode])
    if not any(limits.values()):
        finish(CHECK, "N/A", f"does not apply, because no SDC in {folder}/ sets set_max_transition -clock_path, "
                             "so clock pins carry only the Liberty and design-wide slew limits")

    estimate = "--estimate" in sys.argv
    spef = None if estimate else extract(CHECK, path)
    figures = []
    over_limit = 0
    for mode in [mode for mode in modes() if limits[mode]]:
        arguments = [os.path.abspath(path), "--mode", mode, "--constraints", os.path.abspath(folder)]
        arguments += ["--limit", given] if given else []
        arguments += ["--spef", spef] if spef else []
        for corner, lines in run_corners(CHECK, os.path.abspath(__file__), arguments).items():
            worst = None
            for line in lines[:-1]:
                fields = line.split()
                clock, slew, limit, over = fields[6], float(fields[8]), float(fields[10]), int(fields[12])
                over_limit += over
                if worst is None or slew - limit > worst[1] - worst[2]:
                    worst = (clock, slew, limit)
            figures.append(f"{mode} {corner} {worst[1]:.0f} ps against {worst[2]:g} ({worst[0]})")
    source = "placement estimates" if estimate else "extracted parasitics"
    text = f"{over_limit} clock pins over their limit, worst {', '.join(figures)} ({source})"
    finish(CHECK, "FAIL" if over_limit else "PASS", text)


main(CHECK, run)
