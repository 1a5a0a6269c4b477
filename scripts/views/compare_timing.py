#!/usr/bin/env python3
# Timing model of one corner against the block's own netlist and SPEF, in the timer that wrote it

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
DESIGN = "haarlem_alf"
TIMEOUT = 1800
THREADS = 4

# A difference is a finding when it is over both of these, so the larger one is the tolerance.
LIMIT_PS = 2.0
LIMIT_SHARE = 0.02

# The model has no path delay that leaves out the clock latency, so it turns the reset
# inputs' set_max_delay -ignore_clock_latency into a setup arc that counts the capture
# latency in. Their bound is looser at the top by about that latency. The synchronizers
# take any arrival, so this is listed and does not fail the comparison.
EXPLAINED = {"max_delay": "bound counts the capture clock latency in the model"}

# Statements that the views' SDC writer gives, each with its objects at the block's ports
# or at library cells, so both designs read them alike.
SDC_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                "set_output_delay", "set_disable_timing", "set_max_delay", "set_false_path", "set_load",
                "set_case_analysis", "set_timing_derate", "set_min_delay", "set_multicycle_path"}

KINDS = {"setup": "input", "hold": "input", "late": "output", "early": "output"}


def fail(text):
    print(f"compare_timing: FAIL {text}")
    sys.exit(1)


def input_file(path):
    if not os.path.isfile(path):
        fail(f"cannot run: {path} does not exist")
    if os.path.getsize(path) == 0:
        fail(f"cannot run: {path} is empty")
    return path


def settings():
    """The kit's threshold names, SRAMs and the corner table of the flow's loader."""
    script = "foreach f [lsort [glob flow/settings/*.tcl]] { source $f }\n" \
             "puts [list $kit(vt_names) $kit(srams)]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        fail(f"cannot run: flow settings not read: {result.stderr.strip()}")
    names = re.fullmatch(r"\{([^}]*)\} \{([^}]*)\}\n", result.stdout)
    if not names:
        fail(f"cannot run: flow settings gave {result.stdout!r}")
    with open(os.path.join(ROOT, "flow/load.tcl")) as handle:
        table = re.search(r"^set corner_libraries \{([^}]*)\}$", handle.read(), re.M)
    if not table:
        fail("cannot run: flow/load.tcl has no corner_libraries table")
    words = table.group(1).split()
    return names.group(1).split(), names.group(2).split(), dict(zip(words[::2], words[1::2]))


def kit_libraries(corner):
    vt_names, srams, tags = settings()
    if corner not in tags:
        fail(f"cannot run: corner {corner} is not in flow/load.tcl's table {sorted(tags)}")
    libraries = []
    for vt in vt_names:
        found = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_{vt}_{tags[corner]}_nldm_2*.lib*"))
        if not found:
            fail(f"cannot run: no {vt} library at {tags[corner]}")
        libraries += found
    return libraries + [input_file(f"{PLATFORM}/lib/NLDM/{sram}.lib") for sram in srams]


def comparison_sdc(source, out):
    """The views' SDC with its budgets counted from the clock edge at the port.

    The hand-off file counts them from a register's clock pin inside the block, which the
    model's wrapper does not have. The model's arcs do not depend on the budgets, so both
    designs read the same file without the reference pins."""
    with open(source) as handle:
        text = handle.read().replace("\\\n", " ")
    lines = []
    references = 0
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#") or stripped == f"current_design {DESIGN}":
            continue
        command = stripped.split()[0]
        if command not in SDC_COMMANDS:
            fail(f"unparsed line {number} in {source}: {stripped[:100]}")
        stripped, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", stripped)
        references += count
        lines.append(stripped)
    clocks = {}
    for line in lines:
        if line.startswith("create_clock"):
            match = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \{\w+\}\]", line)
            if not match:
                fail(f"unparsed clock in {source}: {line[:100]}")
            clocks[match.group(1)] = {"period": float(match.group(2)), "setup": 0.0, "hold": 0.0}
    for line in lines:
        if line.startswith("set_clock_uncertainty"):
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\w+)", line)
            if not match or match.group(3) not in clocks:
                fail(f"unparsed uncertainty in {source}: {line[:100]}")
            clocks[match.group(3)][match.group(1)] = float(match.group(2))
    if not clocks:
        fail(f"cannot run: {source} creates no clock")
    with open(out, "w") as handle:
        handle.write("# Comparison constraints written by scripts/views/compare_timing.py from "
                     f"{os.path.relpath(source, ROOT)}, reference pins removed\n")
        handle.write("\n".join(lines) + "\n")
    return references, clocks


def wrapper(netlist, out):
    """A top with the block's ports, which holds the model as one cell."""
    with open(netlist) as handle:
        head = handle.read(1 << 20)
    start = re.search(rf"^module {DESIGN} \(", head, re.M)
    if not start:
        fail(f"cannot run: {netlist} has no module {DESIGN}")
    declarations = []
    for line in head[start.end():].split("\n")[1:]:
        match = re.fullmatch(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);", line)
        if match:
            declarations.append(match.groups())
        elif declarations:
            break
    if not declarations:
        fail(f"cannot run: no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    with open(out, "w") as handle:
        handle.write(f"// Wrapper written by scripts/views/compare_timing.py\nmodule {DESIGN}_wrapper ({', '.join(names)});\n")
        for direction, bits, name in declarations:
            handle.write(f"  {direction} {bits + ' ' if bits else ''}{name};\n")
        handle.write(f"  {DESIGN} u_model ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    return len(names)


def timer_command():
    """The layout tool's command line from tools/tools.mk, which also wrote the models."""
    rule = "print:\n\t@echo '$(PNR_RUN)'\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", f"THREADS={THREADS}",
                             "print"], input=rule, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0 or not result.stdout.strip():
        fail("cannot run: tools/tools.mk defines no PNR_RUN")
    return result.stdout.split()


def run_timer(label, work, libraries, netlist, top, sdc, spef):
    out = os.path.join(work, f"{label}.ports")
    log = os.path.join(work, f"{label}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, PORT_TIMING_LIBS=" ".join(libraries), PORT_TIMING_NETLIST=netlist,
               PORT_TIMING_TOP=top, PORT_TIMING_SDC=sdc, PORT_TIMING_SPEF=spef or "", PORT_TIMING_OUT=out)
    command = timer_command() + [os.path.join(ROOT, "scripts/views/port_timing.tcl")]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        fail(f"cannot run: the {label} timing run took over {TIMEOUT} s")
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if status != 0 or not lines or lines[-1] != "port_timing: done" or not os.path.isfile(out):
        fail(f"cannot run: the {label} timing run ended with {status} (see {log})")
    errors = [line for line in lines if re.search(r"\berror\b", line, re.I)]
    if errors:
        fail(f"the {label} timing run reported an error: {errors[0][:120]}")
    return out


def read_ports(path):
    """{(kind, port): (endpoint, slack, port arrival, end arrival, path report) or None}."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] not in KINDS:
                fail(f"unparsed line {number} in {path}")
            try:
                checks = json.loads(fields[6])["checks"]
                exact = None if fields[2] == "" else (fields[2], *(float(field) for field in fields[3:6]))
            except (ValueError, KeyError, TypeError):
                fail(f"unparsed report on line {number} in {path}")
            if bool(checks) != bool(exact) or len(checks) > 1:
                fail(f"line {number} in {path}: the report and the path search disagree")
            if exact and checks[0]["endpoint"] != exact[0]:
                fail(f"line {number} in {path}: the report ends at {checks[0]['endpoint']}, the search at {exact[0]}")
            found[(fields[0], fields[1])] = (*exact, checks[0]) if exact else None
    if not found:
        fail(f"cannot run: {path} holds no port")
    return found


def port_value(kind, entry, clocks):
    """Setup or hold at an input and clock-to-output at an output, in ps, seen at the port.

    Every port is timed against its own clock, one cycle, with all clocks rising at zero.
    At an input the required time at the port follows from the slack and the port's own
    arrival, and setup is the time from that to the capture edge less the uncertainty,
    hold the time from the edge plus the uncertainty to it. For the model this is its
    own arc. A reset input is bounded by a path delay, for which the latest arrival at
    the port is given instead. At an output the value is the arrival at the port."""
    _, slack, port_arrival, end_arrival, check = entry
    try:
        kind_of_path = check["type"]
        source, target = check.get("source_clock"), check.get("target_clock")
        if kind_of_path == "path_delay" and kind == "setup":
            return "max_delay", port_arrival + slack, None
        if kind_of_path not in ("check", "output_delay") or source != target or source not in clocks:
            return None, None, f"{kind_of_path} path from {source} to {target}"
        if check.get("source_clock_edge") != "rise" or check.get("target_clock_edge") != "rise":
            return None, None, "falling clock edge"
        clock = clocks[source]
        if kind == "setup":
            return kind, clock["period"] - clock["setup"] - (port_arrival + slack), None
        if kind == "hold":
            return kind, (port_arrival - slack) - clock["hold"], None
        launch = check["source_clock_path"][0]["arrival"] * 1e12
        if abs(launch) > 1e-3:
            return None, None, f"launch at {launch:.1f} ps"
        return kind, end_arrival, None
    except (KeyError, IndexError, TypeError) as error:
        fail(f"unparsed path report at {check.get('endpoint', '?')}: {error}")


def read_pending(path, key, corner):
    """{(kind, port): reason} of the rows KEY:CORNER:KIND:PORT REASON for this layout and corner."""
    if not key:
        fail("cannot run: --pending needs --key")
    listed = {}
    for number, line in enumerate(open(input_file(path)), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        fields = stripped.split(None, 1)
        parts = fields[0].split(":")
        if parts[0] != key:
            continue
        if len(parts) != 4 or parts[2] not in (*KINDS, "max_delay") or len(fields) < 2:
            fail(f"unparsed line {number} in {path}: {stripped[:100]}")
        if parts[1] == corner:
            listed[(parts[2], parts[3])] = fields[1]
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", help="timing model, by default the views' one of the corner")
    parser.add_argument("--pending", help="the project's pending list, whose rows KEY:CORNER:KIND:PORT leave a finding open")
    parser.add_argument("--key", help="this layout's key in the pending list, for example views-8k60_base")
    args = parser.parse_args()
    listed = read_pending(args.pending, args.key, args.corner) if args.pending else {}

    views = os.path.abspath(args.views)
    work = os.path.abspath(os.path.join(args.work, f"timing_{args.corner}"))
    os.makedirs(work, exist_ok=True)
    model = input_file(os.path.abspath(args.model or os.path.join(views, f"{DESIGN}_{args.corner}.lib")))
    netlist = input_file(os.path.join(views, f"{DESIGN}.v"))
    spef = input_file(os.path.join(views, f"{DESIGN}_{args.corner}.spef"))
    source_sdc = input_file(os.path.join(views, f"{DESIGN}_func.sdc"))
    libraries = kit_libraries(args.corner)

    sdc = os.path.join(work, "compare_func.sdc")
    references, clocks = comparison_sdc(source_sdc, sdc)
    top = os.path.join(work, "wrapper.v")
    ports = wrapper(netlist, top)

    block = read_ports(run_timer("block", work, libraries, netlist, DESIGN, sdc, spef))
    wrapped = read_ports(run_timer("model", work, libraries + [model], top, f"{DESIGN}_wrapper", sdc, None))
    if set(block) != set(wrapped):
        fail(f"cannot run: the two runs list different ports ({len(block)} and {len(wrapped)} entries)")

    rows = []
    missing = []
    untimed = 0
    for key in sorted(block):
        kind, port = key
        block_path, model_path = block[key], wrapped[key]
        if block_path is None and model_path is None:
            untimed += 1
            continue
        if block_path is None or model_path is None:
            missing.append((kind, port, "path in the " + ("model" if model_path is None else "block")))
            continue
        block_kind, block_value, block_reason = port_value(kind, block_path, clocks)
        model_kind, model_value, model_reason = port_value(kind, model_path, clocks)
        if block_reason or model_reason or block_kind != model_kind:
            missing.append((kind, port, f"same kind of path ({block_reason or block_kind}, {model_reason or model_kind})"))
            continue
        difference = model_value - block_value
        limit = max(LIMIT_PS, LIMIT_SHARE * abs(block_value))
        rows.append((block_kind, port, block_value, model_value, difference, abs(difference) > limit,
                     block_path[4]["endpoint"] if kind in ("setup", "hold") else block_path[4]["startpoint"]))

    report = os.path.join(args.work, f"timing_{args.corner}.rpt")
    findings = [row for row in rows if row[5] and row[0] not in EXPLAINED and (row[0], row[1]) not in listed]
    explained = [row for row in rows if row[5] and row[0] in EXPLAINED]
    opened = [row for row in rows if row[5] and row[0] not in EXPLAINED and (row[0], row[1]) in listed]
    stale = sorted(set(listed) - {(row[0], row[1]) for row in opened})
    with open(report, "w") as handle:
        handle.write(f"# Written by scripts/views/compare_timing.py: {os.path.basename(model)} against the block's "
                     f"netlist and {os.path.basename(spef)}, constraints {os.path.basename(source_sdc)} "
                     f"with {references} reference pins removed\n")
        handle.write(f"# value in ps, difference = model - block, finding over {LIMIT_PS:g} ps and "
                     f"{LIMIT_SHARE:.0%} of the block's value\n")
        handle.write(f"{'kind':<9} {'port':<22} {'block':>9} {'model':>9} {'diff':>8}  {'finding':<9}  block path end\n")
        for kind, port, block_value, model_value, difference, finding, end in rows:
            mark = ("explained" if kind in EXPLAINED else "open" if (kind, port) in listed else "yes") if finding else "no"
            handle.write(f"{kind:<9} {port:<22} {block_value:9.2f} {model_value:9.2f} {difference:8.2f}  "
                         f"{mark:<9}  {end}\n")
        for kind, port, side in missing:
            handle.write(f"{kind:<9} {port:<22} no {side}\n")

    print(f"compare_timing: {args.corner}: {ports} ports, {len(rows)} port checks compared, {untimed} untimed in both, "
          f"{len(missing)} not compared (report {report})")
    for kind in (*KINDS, "max_delay"):
        chosen = [row for row in rows if row[0] == kind]
        if not chosen:
            print(f"compare_timing: {args.corner} {kind}: no port")
            continue
        worst = max(chosen, key=lambda row: abs(row[4]))
        mean = sum(row[4] for row in chosen) / len(chosen)
        print(f"compare_timing: {args.corner} {kind}: {len(chosen)} ports, worst {worst[4]:+.2f} ps at {worst[1]} "
              f"(block {worst[2]:.2f}, model {worst[3]:.2f}), mean {mean:+.2f} ps, "
              f"{sum(1 for row in chosen if row[5])} findings")
    for kind, port, side in missing[:10]:
        print(f"compare_timing: {args.corner} {kind} {port}: no {side}")
    for kind, port, block_value, model_value, difference, _, _ in explained:
        print(f"compare_timing: {args.corner} {kind} {port}: {difference:+.2f} ps, explained: {EXPLAINED[kind]}")
    for kind, port, block_value, model_value, difference, _, _ in opened:
        print(f"compare_timing: {args.corner} {kind} {port}: {difference:+.2f} ps, open: {listed[(kind, port)]}")
    for kind, port in stale:
        print(f"compare_timing: {args.corner} {kind} {port}: listed as pending, but no finding; remove the row")
    status = "PASS" if not findings and not missing and not opened and not stale else \
        "OPEN" if not findings and not missing and not stale else "FAIL"
    print(f"compare_timing: {status} {args.corner}: {len(findings)} findings over {LIMIT_PS:g} ps and "
          f"{LIMIT_SHARE:.0%}, {len(explained)} explained, {len(opened)} open on the pending list, "
          f"{len(stale)} pending rows without a finding, {len(missing)} ports not compared")
    return 0 if status in ("PASS", "OPEN") else 1


if __name__ == "__main__":
    sys.exit(main())
