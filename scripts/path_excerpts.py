#!/usr/bin/env python3
"""Short excerpts of the worst timing paths, as a run record section, from a sign-off
run's timing reports and the flow's own SRAM read path report."""

import argparse
import re
import sys
from pathlib import Path

# Sign-off reports: title, mode, corner, report
SIGNOFF_PATHS = [
    ("Worst setup path, func mode at SS", "func", "SS", "setup.rpt"),
    ("Worst hold path, func mode at FF", "func", "FF", "hold.rpt"),
    ("Worst hold path, shift mode at FF", "shift", "FF", "hold.rpt"),
]
SRAM_TITLE = "Worst SRAM read path, func mode at SS"
SRAM_MASTER = "fakeram"

# A data path longer than this keeps its first and last lines
DATA_LINES = 8
KEEP = 3


class ParseError(Exception):
    pass


def read_paths(path):
    if not path.is_file():
        raise ParseError(f"{path}: no such report")
    text = path.read_text()
    start = text.find("Startpoint:")
    if start < 0:
        raise ParseError(f"{path}: no path in the report")
    blocks = re.split(r"(?m)^(?=Startpoint:)", text[start:])
    paths = [parse_path(block, path) for block in blocks if block.strip()]
    if not paths:
        raise ParseError(f"{path}: no path in the report")
    return paths


def parse_path(block, source):
    lines = block.rstrip("\n").splitlines()
    first = lines[0]

    def find(pattern, start=0):
        for number in range(start, len(lines)):
            if re.search(pattern, lines[number]):
                return number
        raise ParseError(f"{source}: path '{first}' has no line matching '{pattern}'")

    startpoint = re.match(r"Startpoint: (\S+)", lines[0]).group(1)
    endpoint_line = find(r"^Endpoint: ")
    endpoint = lines[endpoint_line].split()[1]
    group_line = find(r"^Path Group: ")
    table = find(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description")
    arrival_line = find(r"^\s+(-?[\d.]+)\s+data arrival time$", table)
    required_line = find(r"^\s+(-?[\d.]+)\s+data required time$", arrival_line)
    slack_line = find(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$", required_line)
    arrival = float(lines[arrival_line].split()[0])
    required = float(lines[required_line].split()[0])
    slack = float(lines[slack_line].split()[0])

    # Setup: required minus arrival; hold: arrival minus required
    kind = re.search(r"^Path Type: (max|min)$", block, re.M)
    if not kind:
        raise ParseError(f"{source}: path '{first}' has no path type")
    margin = required - arrival if kind.group(1) == "max" else arrival - required
    if abs(margin - slack) > 0.00015:
        raise ParseError(f"{source}: path '{first}': arrival {arrival}, required {required} and slack {slack} disagree")

    return {
        "startpoint": startpoint, "endpoint": endpoint, "slack": slack, "lines": lines,
        "header": lines[:table], "table": table, "arrival": arrival_line, "required": required_line,
        "slack_line": slack_line, "group": lines[group_line].split(":", 1)[1].strip(),
    }


def description(line):
    match = re.search(r"\s[\^v]\s(\S+)", line)
    return match.group(1) if match else ""


def from_sram(path):
    launch = path["lines"][path["table"]:path["arrival"]]
    return any(SRAM_MASTER in line and description(line).endswith("/clk") for line in launch)


def shorten(lines):
    if len(lines) <= DATA_LINES:
        return lines
    return lines[:KEEP] + ["    ..."] + lines[-KEEP:]


def excerpt(path):
    lines = path["lines"]
    header = [line for line in path["header"] if line.strip()]
    column = lines[path["table"]]

    # Launch: the clock edge, then from the start pin or the input delay to the arrival
    launch = lines[path["table"] + 2:path["arrival"]]
    begin = None
    for number, line in enumerate(launch):
        name = description(line)
        if "input external delay" in line or name.startswith(path["startpoint"] + "/") or name == path["startpoint"]:
            begin = number
            break
    if begin is None:
        raise ParseError(f"path from {path['startpoint']}: its start pin is not in the launch lines")
    head = [launch[0], "    ..."] if begin > 1 else launch[:begin]
    arrival = head + shorten(launch[begin:]) + [lines[path["arrival"]]]

    # Capture: the clock edge, the end pin and what follows it
    capture = [line for line in lines[path["arrival"] + 1:path["required"]] if line.strip()]
    end = None
    for number, line in enumerate(capture):
        if description(line).startswith(path["endpoint"] + "/") or description(line) == path["endpoint"]:
            end = number
    if end is None:
        raise ParseError(f"path to {path['endpoint']}: its end pin is not in the capture lines")
    head = [capture[0], "    ..."] if end > 1 else capture[:end]
    required = head + capture[end:] + [lines[path["required"]]]

    return header + ["", column] + arrival + [""] + required + [lines[path["slack_line"]]]


def block(title, source, path):
    out = [title, "~" * len(title), "",
           f"From {source}, slack {path['slack']:.4f} ns, path group {path['group']}::", ""]
    out += [("    " + line).rstrip() for line in excerpt(path)]
    return out + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="a sign-off run's output folder")
    parser.add_argument("--sram-report", required=True, type=Path, help="scripts/sram_read_paths.tcl's report")
    parser.add_argument("--run", help="the run's name in the record, the folder by default")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.unlink(missing_ok=True)

    out = ["Path excerpts", "-------------", "",
           f"Generated by scripts/path_excerpts.py from the timing reports of sign-off run "
           f"{args.run or args.signoff} and the flow's report {args.sram_report.name}. Times are in ns.", ""]
    try:
        for title, mode, corner, name in SIGNOFF_PATHS:
            report = args.signoff / "timing" / mode / corner / name
            paths = read_paths(report)
            worst = min(paths, key=lambda path: path["slack"])
            out += block(title, f"the sign-off report timing/{mode}/{corner}/{name}", worst)

        signoff_setup = args.signoff / "timing" / "func" / "SS" / "setup.rpt"
        sram = [path for path in read_paths(signoff_setup) if from_sram(path)]
        if sram:
            out += block(SRAM_TITLE, "the sign-off report timing/func/SS/setup.rpt", min(sram, key=lambda path: path["slack"]))
        else:
            print("path_excerpts: no SRAM read path in the sign-off setup report, taken from the flow's report")
            sram = [path for path in read_paths(args.sram_report) if from_sram(path)]
            if not sram:
                raise ParseError(f"{args.sram_report}: no path from an SRAM clock pin")
            note = ("the flow's own timing of the final layout (slow corner, flow constraints), "
                    f"{args.sram_report.name}, because the sign-off reports hold no SRAM read path")
            out += block(SRAM_TITLE, note, min(sram, key=lambda path: path["slack"]))
    except (ParseError, OSError) as error:
        sys.exit(f"path_excerpts: {error}")

    args.out.write_text("\n".join(out))
    print(f"path_excerpts: wrote {args.out}")


if __name__ == "__main__":
    main()
