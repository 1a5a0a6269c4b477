#!/usr/bin/env -S openroad -python -no_splash -exit -threads 3
# Core clock skew and insertion delay at each corner

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from common import FINAL_DEF, argument, finish, fail, main
from clock_timing import corner_session, extract, modes, option, run_corners

CHECK = "clock_tree"
CLOCK = "core_clk"
MAX_SKEW_PS = 80.0
MAX_INSERTION_PS = 350.0


# Sinks are the clock pins of registers, latches and SRAMs. Clock gates are part of
# the tree, so their pins are not counted.
SINK_ARRIVALS = """
set arrivals {}
foreach pin [get_pins -hierarchical * -filter is_register_clock] {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    if {[lsearch -exact $names %s] >= 0} {
        lappend arrivals [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
}
join $arrivals " "
"""


def measure_corner(path, corner, spef):
    main_mode = next(iter(modes().values()))
    layout = corner_session(CHECK, path, corner, main_mode, spef)
    values = layout.tcl(SINK_ARRIVALS % CLOCK).split()
    if not values:
        fail(CHECK, f"cannot run: no register clock pin on {CLOCK}")
    pins = values[0::3]
    try:
        late = [float(value) for value in values[1::3]]
        early = [float(value) for value in values[2::3]]
    except ValueError:
        fail(CHECK, f"cannot run: a {CLOCK} sink has no arrival")
    insertion = max(late)
    skew = max(late) - min(early)
    print(f"{CHECK}: corner {corner} insertion {insertion:.1f} skew {skew:.1f} sinks {len(late)} "
          f"latest {pins[late.index(insertion)]} earliest {pins[early.index(min(early))]} {min(early):.1f}")
    finish(CHECK, "PASS", f"{corner} measured")


def run():
    path = argument(1, FINAL_DEF)
    corner = option("--corner")
    # A layout that is not routed yet is timed from placement estimates only when asked
    # with --estimate, and the result says so.
    estimate = "--estimate" in sys.argv
    if corner:
        measure_corner(path, corner, option("--spef"))

    spef = None if estimate else extract(CHECK, path)
    arguments = [os.path.abspath(path)] + (["--spef", spef] if spef else [])
    outputs = run_corners(CHECK, os.path.abspath(__file__), arguments)

    missed = []
    figures = []
    for corner, lines in outputs.items():
        fields = lines[0].split()
        insertion, skew = float(fields[4]), float(fields[6])
        figures.append(f"{corner} skew {skew:.0f} ps insertion {insertion:.0f} ps")
        if skew > MAX_SKEW_PS or insertion > MAX_INSERTION_PS:
            missed.append(corner)
    source = "placement estimates" if estimate else "extracted parasitics"
    text = (f"{CLOCK} {', '.join(figures)} ({source}, derates off), "
            f"limits {MAX_SKEW_PS:.0f} ps and {MAX_INSERTION_PS:.0f} ps")
    if missed:
        text += f", missed at {' '.join(missed)}"
    finish(CHECK, "FAIL" if missed else "PASS", text)


main(CHECK, run)
