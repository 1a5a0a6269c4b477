#!/usr/bin/env python3
# Every own sign-off check once on an input with a planted fault, which it must fail

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS = os.path.join(ROOT, "scripts/signoff")
PLANT = os.path.join(ROOT, "tests/own_checks/plant.py")
OUT = os.path.join(ROOT, "build/own_checks/faults")

DEFAULTS = ["build/flow/final/haarlem_alf.def", "build/flow/final/haarlem_alf.v", "build/flow/results/scan_chains.txt",
            "build/flow/results/1_floorplan.odb", "build/flow/results/6_detail_place.def"]


def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    return status, lines[-1] if lines else "no output"


def plant(fault, source, out, *extra):
    status, last = run([PLANT, fault, source, out, *extra], os.path.join(OUT, f"{fault}.plant.log"))
    if status != 0:
        raise RuntimeError(f"{fault} could not be planted: {last}")
    return out


def trunks_on_lower_layers(source, out):
    """Every net with the trunk rule rerouted, in the DEF text, from M6 and M7 onto M4 and M5."""
    with open(source) as reader, open(out, "w") as writer:
        in_trunk = False
        for line in reader:
            if line.startswith("    - "):
                in_trunk = False
            if "NONDEFAULTRULE clock_trunk" in line:
                in_trunk = True
            if in_trunk:
                line = re.sub(r"\bM6\b", "M4", re.sub(r"\bM7\b", "M5", line))
            writer.write(line)
    return out


def bloated_abstract(source, out):
    """The abstract with one obstruction over the die on each reserved layer, as the writer gives it."""
    with open(source) as reader:
        lines = reader.read().split("\n")
    size = next(line.split() for line in lines if line.strip().startswith("SIZE "))
    die = f"     RECT  0 0 {size[1]} {size[3]} ;"
    written = []
    skipping = False
    for line in lines:
        if line.strip().startswith("LAYER M6 DESIGNRULEWIDTH") or line.strip().startswith("LAYER M7 DESIGNRULEWIDTH"):
            written += [f"    LAYER {line.split()[1]} ;", die]
            skipping = True
            continue
        if skipping and line.strip().startswith("RECT"):
            continue
        skipping = False
        written.append(line)
    with open(out, "w") as writer:
        writer.write("\n".join(written))
    return out


def slew_limit(out):
    """The constraints with a 20 ps slew limit on every clock path."""
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "constraints"), out)
    with open(os.path.join(out, "func.sdc"), "a") as handle:
        handle.write("\n# Clock paths: slew limit\nset_max_transition 20 -clock_path [all_clocks]\n")
    return out


def main():
    # Release 1.3's layout and chain file, for the spare check, follow --base
    paths = sys.argv[1:]
    base = None
    if "--base" in paths:
        at = paths.index("--base")
        base = [os.path.abspath(os.path.join(ROOT, path)) for path in paths[at + 1:at + 3]]
        del paths[at:at + 3]
        if len(base) != 2:
            print("faults: --base needs the base's DEF and its chain file")
            return 1
    # A metal-only change's layout and edit list, for the spare check's edit list, follow --edits
    edited = None
    if "--edits" in paths:
        at = paths.index("--edits")
        edited = [os.path.abspath(os.path.join(ROOT, path)) for path in paths[at + 1:at + 3]]
        del paths[at:at + 3]
        if len(edited) != 2:
            print("faults: --edits needs the change's DEF and its edit list")
            return 1
    final_def, netlist, chains, floorplan, placed = [os.path.abspath(os.path.join(ROOT, path)) for path in
                                                     (paths[:5] if len(paths) > 4 else DEFAULTS)]
    os.makedirs(OUT, exist_ok=True)
    fault = lambda name: os.path.join(OUT, name)

    # Each entry: the fault, the check and its arguments, and a word its failure must give
    cases = [
        ("chain cut in the middle of chain 5", "scan_shift.py",
         lambda: [plant("scan_cut", final_def, fault("scan_cut.v"), chains), chains], "chains 5 fail"),
        ("two flops of chain 9 swapped", "scan_shift.py",
         lambda: [plant("scan_order", final_def, fault("scan_order.v"), chains), chains], "chains 9 fail"),
        ("chain file missing", "scan_shift.py", lambda: [netlist, fault("no_chains.txt")], "does not exist"),
        ("dec_valid register without reset", "reset_outputs.py",
         lambda: [plant("reset_lost", final_def, fault("reset_lost.v"))], "unknown of"),
        ("placed layout, not routed", "clock_tree.py", lambda: [placed], "no routed wire"),
        ("placed layout without a clock tree, estimated", "clock_tree.py", lambda: [placed, "--estimate"], "missed at"),
        ("35% of the cells on SLVT", "slvt_share.py", lambda: [plant("slvt", final_def, fault("slvt.def"))], "SLVT"),
        ("clock trunks moved to M4 and M5", "clock_trunks.py",
         lambda: [trunks_on_lower_layers(final_def, fault("trunks_low.def"))], "at least 90%"),
        ("placed layout without a clock tree", "clock_trunks.py", lambda: [placed], "no buffer tree"),
        ("VDD strap on a reserved M7 track", "reserved_tracks.py",
         lambda: [plant("reserved_track", final_def, fault("reserved_track.def"))], "1 block shapes on reserved"),
        ("abstract with M6 and M7 covered over the die", "abstract_tracks.py",
         lambda: [bloated_abstract(os.path.join(os.path.dirname(os.path.dirname(final_def)), "views/haarlem_alf.lef"),
                                   fault("abstract_bloated.lef")), final_def], "2 abstract shapes on reserved"),
        ("padded cell moved against its neighbour", "padding.py",
         lambda: [plant("padding", final_def, fault("padding.def"))], "1 padding violations"),
        ("floorplan with a tenth of its rows removed", "floorplan_utilization.py",
         lambda: [plant("floorplan_rows", floorplan, fault("floorplan_rows.def"))], "target 52%"),
        ("east stage flop out of its fence", "pass_through.py",
         lambda: [plant("pass_through_fence", final_def, fault("pass_through_fence.def"))], "outside fence"),
        ("bit 7 bypassing the west stage", "pass_through.py",
         lambda: [plant("pass_through_bypass", final_def, fault("pass_through_bypass.def"))], "reaches"),
        ("20 ps slew limit on the clock paths", "clock_slew.py",
         lambda: [final_def, "--constraints", slew_limit(fault("constraints_slew"))], "over their limit"),
        ("final layout missing", "slvt_share.py", lambda: [fault("missing.def")], "does not exist"),
    ]
    if base:
        base_def, base_chains = base
        cases.append(("spare flop moved into an SRAM pin channel", "spares.py",
                      lambda: [plant("spare_in_channel", base_def, fault("spare_in_channel.def")), base_chains],
                      "keep-out"))

    if base and edited:
        edited_def, edit_list = edited

        def tied_spare_listed(out):
            with open(edit_list) as source, open(out, "w") as handle:
                handle.write(source.read())
                handle.write("connect spare_g05_xor2_0 A _16475_  # planted: the layout leaves this input tied\n")
            return out

        cases.append(("edit list naming a spare that the layout leaves tied", "spares.py",
                      lambda: [edited_def, base[1], tied_spare_listed(fault("edits_tied_spare.txt"))], "edits faults"))

    passed = failed = 0
    for number, (name, script, arguments, expected) in enumerate(cases, 1):
        try:
            args = arguments()
        except RuntimeError as error:
            print(f"fault {number} ({name}): FAIL {error}")
            failed += 1
            continue
        status, last = run([os.path.join(CHECKS, script), *args], fault(f"{number:02d}_{script[:-3]}.log"))
        if status != 0 and expected in last:
            passed += 1
            print(f"fault {number} ({name}): PASS {script} failed: {last}")
        else:
            failed += 1
            print(f"fault {number} ({name}): FAIL {script} exited {status}: {last}")
    print(f"faults: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
