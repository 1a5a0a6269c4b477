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

# The SRAM clocks lead the registers' mean at SS by design (the specification's clock
# section), so they are judged against that band and not counted into the skew.
SRAM_CELLS = "fakeram*"
SRAM_LEAD_MIN_PS = 40.0
SRAM_LEAD_MAX_PS = 100.0
SRAM_LEAD_CORNER = "SS"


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
        set sram [string match %s [get_property [get_cells -of_objects $pin] ref_name]]
        lappend arrivals [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $sram
    }
}
join $arrivals " "
"""


def measure_corner(path, corner, spef):
    main_mode = next(iter(modes().values()))
    layout = corner_session(CHECK, path, corner, main_mode, spef)
    values = layout.tcl(SINK_ARRIVALS % (CLOCK, SRAM_CELLS)).split()
    if not values or len(values) % 4:
        fail(CHECK, f"cannot run: no register clock pin on {CLOCK}, or an unreadable arrival list")
    try:
        sinks = [(name, float(late), float(early), flag == "1")
                 for name, late, early, flag in zip(values[0::4], values[1::4], values[2::4], values[3::4])]
    except ValueError:
        fail(CHECK, f"cannot run: a {CLOCK} sink has no arrival")
    registers = [sink for sink in sinks if not sink[3]]
    srams = [sink for sink in sinks if sink[3]]
    if not registers or not srams:
        fail(CHECK, f"cannot run: {len(registers)} register and {len(srams)} SRAM clock pins on {CLOCK}")
    latest = max(registers, key=lambda sink: sink[1])
    earliest = min(registers, key=lambda sink: sink[2])
    insertion = latest[1]
    skew = latest[1] - earliest[2]
    mean = sum(sink[1] for sink in registers) / len(registers)
    leads = [mean - sink[1] for sink in srams]
    print(f"{CHECK}: corner {corner} insertion {insertion:.1f} skew {skew:.1f} sinks {len(registers)} "
          f"sram_lead {min(leads):.1f} {max(leads):.1f} srams {len(srams)} "
          f"latest {latest[0]} earliest {earliest[0]} {earliest[2]:.1f}")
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

    if SRAM_LEAD_CORNER not in outputs:
        fail(CHECK, f"cannot run: no {SRAM_LEAD_CORNER} corner to judge the SRAM lead at")
    missed = []
    figures = []
    for corner, lines in outputs.items():
        fields = lines[0].split()
        insertion, skew = float(fields[4]), float(fields[6])
        lead_low, lead_high = float(fields[10]), float(fields[11])
        figures.append(f"{corner} skew {skew:.0f} ps insertion {insertion:.0f} ps SRAM lead {lead_low:.0f} to {lead_high:.0f} ps")
        if skew > MAX_SKEW_PS or insertion > MAX_INSERTION_PS:
            missed.append(corner)
        if corner == SRAM_LEAD_CORNER and (lead_low < SRAM_LEAD_MIN_PS or lead_high > SRAM_LEAD_MAX_PS):
            missed.append(f"{corner} (SRAM lead)")
    source = "placement estimates" if estimate else "extracted parasitics"
    text = (f"{CLOCK} {', '.join(figures)} ({source}, derates off), "
            f"limits {MAX_SKEW_PS:.0f} ps and {MAX_INSERTION_PS:.0f} ps over the registers, "
            f"SRAM lead {SRAM_LEAD_MIN_PS:.0f} to {SRAM_LEAD_MAX_PS:.0f} ps at {SRAM_LEAD_CORNER}")
    if missed:
        text += f", missed at {' '.join(missed)}"
    finish(CHECK, "FAIL" if missed else "PASS", text)


main(CHECK, run)
