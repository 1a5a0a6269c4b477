# Timing sessions at each corner for the clock checks, with extracted parasitics

import os
import shutil
import subprocess
import sys
import tomllib

from common import ROOT, cached_name, fail, is_current, work_dir
from layout import PLATFORM, Layout

CORNERS = ("SS", "TT", "FF")


def modes():
    """Modes and their SDC files, as the sign-off configuration lists them."""
    with open(os.path.join(ROOT, "signoff/haarlem_alf.toml"), "rb") as handle:
        return {mode["name"]: mode["sdc"] for mode in tomllib.load(handle)["mode"]}


def unrouted_nets(layout):
    count = 0
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getITermCount() + net.getBTermCount() < 2:
            continue
        if net.getWire() is None:
            count += 1
    return count


def extract(check, path):
    """Parasitics of a routed layout, extracted once into a SPEF that each corner reads."""
    layout = Layout(check, path)
    unrouted = unrouted_nets(layout)
    if unrouted:
        fail(check, f"cannot run: {unrouted} signal nets of {path} have no routed wire "
                    "(--estimate times a placed layout)")
    spef = os.path.join(work_dir("parasitics"), cached_name(layout.def_path, ".spef"))
    if not is_current(spef, layout.def_path):
        layout.tcl("define_process_corner -ext_model_index 0 X")
        layout.tcl(f"extract_parasitics -ext_model_file {PLATFORM}/rcx_patterns.rules")
        layout.tcl(f"write_spef {spef}")
    if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
        fail(check, f"cannot run: no parasitics extracted from {path}")
    return spef


def corner_session(check, path, corner, sdc_files, spef):
    """One corner, clocks propagated and derates off, so that the tree's own delays are read."""
    layout = Layout(check, path, corner=corner)
    for sdc in sdc_files:
        layout.tcl(f"read_sdc {os.path.join(ROOT, sdc)}")
    layout.tcl("set_propagated_clock [all_clocks]")
    layout.tcl("unset_timing_derate")
    if spef:
        layout.tcl(f"read_spef {spef}")
    else:
        layout.tcl(f"source {PLATFORM}/setRC.tcl")
        layout.tcl("estimate_parasitics -placement")
    return layout


def run_corners(check, script, arguments):
    """Run the script once for each corner, side by side on one thread each, and collect its
    output lines. A corner that fails ends the check with that corner's reason."""
    openroad = shutil.which("openroad")
    if openroad is None:
        fail(check, "cannot run: openroad is not on PATH")
    log_dir = work_dir(check)
    processes = {}
    for corner in CORNERS:
        log = open(os.path.join(log_dir, f"{corner}.log"), "w")
        command = [openroad, "-python", "-no_splash", "-exit", "-threads", "1", script, *arguments, "--corner", corner]
        processes[corner] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT), log)
    outputs = {}
    for corner, (process, log) in processes.items():
        status = process.wait()
        log.close()
        with open(log.name) as handle:
            lines = [line.rstrip("\n") for line in handle if line.startswith(f"{check}: ")]
        if status != 0 or not lines:
            reason = lines[-1].split(": ", 1)[1] if lines else f"no result (see {log.name})"
            fail(check, f"{corner}: {reason}")
        outputs[corner] = lines
    return outputs


def option(name, default=None):
    if name in sys.argv:
        return sys.argv[sys.argv.index(name) + 1]
    return default
