#!/usr/bin/env python3
"""Duty of haarlem_alf's SRAM macros and clock gates over one testbench case."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

MACROS = [
    "u_stat_store.u_stat_ram0.u_macro",
    "u_stat_store.u_stat_ram1.u_macro",
    "u_cand_table.u_cand_ram0.u_macro",
    "u_cand_table.u_cand_ram1.u_macro",
    "u_cand_table.u_cand_ram2.u_macro",
    "u_cand_table.u_cand_ram3.u_macro",
    "u_set_store.u_luma_set_ram.u_macro",
    "u_set_store.u_chroma_set_ram.u_macro",
    "u_set_store.u_fixed_ram.u_macro",
    "u_set_store.u_class_map_ram.u_macro",
]
MACRO_CELLS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_128x64")
GATE_CELL = "ICGx1_ASAP7_75t_L"
CLOCKS = ("core_clk", "cfg_clk", "fab_clk")
MONITOR_TOP = "duty_monitor"
DUT = "dut"
PROBE = "u_duty_probe"

COLUMNS = [
    "kind", "instance", "cycles", "high_cycles", "duty_pct", "toggle_cycles", "toggle_duty_pct",
    "write_cycles", "write_duty_pct", "run_cycles", "run_high_cycles", "run_duty_pct",
    "run_toggle_cycles", "run_toggle_duty_pct", "run_write_cycles", "run_write_duty_pct",
    "clock", "register_bits",
]


class DutyError(Exception):
    pass


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def percent(part, whole):
    return f"{100.0 * part / whole:.3f}"


def read_file_list(path):
    files = []
    for line in Path(path).read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if not line:
            continue
        if line.startswith(("-", "+")):
            raise DutyError(f"{path}: options are not expected in the file list ({line})")
        if not Path(line).is_file():
            raise DutyError(f"{path}: {line} is missing")
        files.append(Path(line).resolve())
    if not files:
        raise DutyError(f"{path} lists no files")
    return files


def bench_settings(design_json, test):
    design = json.loads(Path(design_json).read_text())
    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if f"+test={test}" in run.split()]
    if len(runs) != 1:
        raise DutyError(f"{design_json}: expected one bench run with +test={test}, found {len(runs)}")
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(periods) != 1:
        raise DutyError(f"{design_json}: no core_clk period")
    plusargs = shlex.split(runs[0]) + [f"+period_ns={periods[0]}"]
    return bench["top"], bench.get("timescale", "1ns/1ps"), plusargs, design["top"]


# Elaboration of the RTL
#
# The kit cells stay black boxes, so every gate keeps its own GCLK net. Register bits behind a
# gate are the flops and the arrays written on that net.
def elaborate(top, rtl_files, models, work):
    netlist = work / "elaborated.json"
    netlist.unlink(missing_ok=True)
    boxes = " ".join(f"--blackboxed-module {cell}" for cell in (GATE_CELL,) + MACRO_CELLS)
    sources = " ".join(str(path) for path in rtl_files + models)
    # Flops and arrays are kept, so that the clean-up only joins the nets of the flattened ports
    script = (f"read_slang --top {top} {boxes} {sources}; proc; flatten; "
              f"setattr -set keep 1 t:$dff t:$memwr_v2 t:$memrd_v2; opt_clean; stat; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not netlist.is_file():
        raise DutyError(f"elaboration failed (exit {result.returncode}), see {work / 'elaborate.log'}")

    module = json.loads(netlist.read_text())["modules"][top]
    cells = module["cells"]
    clock_of_bit = {}
    for name in CLOCKS:
        if name not in module["ports"]:
            raise DutyError(f"{top} has no port {name}")
        clock_of_bit[module["ports"][name]["bits"][0]] = name

    gates = {}
    gate_of_bit = {}
    macros = set()
    for name, cell in cells.items():
        if cell["type"] == GATE_CELL:
            gates[name] = {"clock_bit": cell["connections"]["CLK"][0], "bits": 0}
            gate_of_bit[cell["connections"]["GCLK"][0]] = name
        elif cell["type"] in MACRO_CELLS:
            macros.add(name)

    ungated = 0
    booked = set()
    for cell in cells.values():
        if cell["type"] in ("$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$aldff", "$dffsr"):
            bits = int(cell["parameters"]["WIDTH"], 2)
        elif cell["type"] == "$memwr_v2":
            name = cell["parameters"]["MEMID"].lstrip("\\")
            if name in booked:
                continue
            booked.add(name)
            bits = module["memories"][name]["width"] * module["memories"][name]["size"]
        else:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock in gate_of_bit:
            gates[gate_of_bit[clock]]["bits"] += bits
        else:
            ungated += bits

    for gate in gates.values():
        bit = gate.pop("clock_bit")
        if bit in clock_of_bit:
            gate["clock"] = clock_of_bit[bit]
        elif bit in gate_of_bit:
            gate["clock"] = f"{gate_of_bit[bit]}.GCLK"
        else:
            gate["clock"] = "other"
    return gates, macros, ungated


# Simulation
def simulate(runner, sources, tops, timescale, plusargs, log):
    environment = dict(os.environ, SIM_TIMESCALE=timescale)
    command = [str(runner), str(sources), ",".join(tops)] + plusargs
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment)
    seconds = time.monotonic() - start
    return command, result.returncode, seconds


def count(value, line):
    if not re.fullmatch(r"\d+", value):
        raise DutyError(f"count '{value}' cannot be read in: {line}")
    return int(value)


def parse_log(log, bench_top):
    prefix = f"{bench_top}.{DUT}."
    suffix = f".{PROBE}"
    lines = Path(log).read_text(errors="replace").splitlines()
    results = {"sram": {}, "gate": {}, "clock": {}, "port": {}, "window": None, "figure": None}
    sizes = {"sram": 11, "gate": 9, "clock": 5, "port": 4, "window": 5}
    bench_lines = []
    for line in lines:
        words = line.split()
        if words[:1] != ["DUTY"]:
            bench_lines.append(line)
            match = re.fullmatch(r"FIGURE ctu_cycles (\S+)", line.strip())
            if match:
                results["figure"] = count(match.group(1), line)
            continue
        kind = words[1] if len(words) > 1 else ""
        if kind not in sizes or len(words) != sizes[kind]:
            raise DutyError(f"{log}: unexpected monitor line: {line}")
        if kind == "window":
            results["window"] = (words[2] == "1", words[3], words[4])
            continue
        name = words[2]
        values = [count(value, line) for value in words[3:]]
        if kind in ("sram", "gate"):
            if not (name.startswith(prefix) and name.endswith(suffix)):
                raise DutyError(f"{log}: probe outside {prefix[:-1]}: {name}")
            name = name[len(prefix):-len(suffix)]
        if name in results[kind]:
            raise DutyError(f"{log}: {kind} {name} reported twice")
        results[kind][name] = values

    # the simulator's closing lines follow the bench's own
    verdicts = [line for line in bench_lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in bench_lines):
        raise DutyError(f"{log}: the bench did not pass ({verdicts[-1] if verdicts else 'no verdict'})")
    if results["window"] is None or not results["window"][0]:
        raise DutyError(f"{log}: the window never opened (no core_clk edge after the core reset)")
    for name in CLOCKS:
        if name not in results["clock"]:
            raise DutyError(f"{log}: no count of {name}")
    for name in ("packets", "records"):
        if name not in results["port"]:
            raise DutyError(f"{log}: no count of {name}")
    if results["figure"] is None:
        raise DutyError(f"{log}: the bench printed no FIGURE ctu_cycles")
    return results


# Checks of the names and counts
def check(results, macros, gates, elaborated_macros):
    errors = []
    core, core_run = results["clock"]["core_clk"]

    for name in macros:
        if name not in elaborated_macros:
            errors.append(f"macro {name} is not in the elaborated design")
        if name not in results["sram"]:
            errors.append(f"macro {name} was not found in the simulation")
        elif results["sram"][name][0] != core or results["sram"][name][4] != core_run:
            errors.append(f"macro {name} saw {results['sram'][name][0]} clk edges against {core} of core_clk")
    for name in sorted(set(results["sram"]) - set(macros), key=natural_key):
        errors.append(f"macro {name} is in the simulation but not in the list")

    for name in sorted(set(gates) - set(results["gate"]), key=natural_key):
        errors.append(f"clock gate {name} was not found in the simulation")
    for name in sorted(set(results["gate"]) - set(gates), key=natural_key):
        errors.append(f"clock gate {name} is in the simulation but not in the elaborated design")
    for name, gate in gates.items():
        if name in results["gate"] and gate["clock"] in results["clock"]:
            expected = results["clock"][gate["clock"]]
            seen = results["gate"][name]
            if [seen[0], seen[3]] != expected:
                errors.append(f"clock gate {name} saw {seen[0]} CLK edges against {expected[0]} of {gate['clock']}")
    return errors


def rows(results, macros, gates):
    table = []
    for name in macros:
        cycles, enabled, written, toggled, run_cycles, run_enabled, run_written, run_toggled = results["sram"][name]
        table.append([
            "sram", name, cycles, enabled, percent(enabled, cycles), toggled, percent(toggled, cycles),
            written, percent(written, cycles), run_cycles, run_enabled, percent(run_enabled, run_cycles),
            run_toggled, percent(run_toggled, run_cycles), run_written, percent(run_written, run_cycles),
            "core_clk", "-",
        ])
    for name in sorted(gates, key=natural_key):
        cycles, enabled, toggled, run_cycles, run_enabled, run_toggled = results["gate"][name]
        table.append([
            "clock_gate", name, cycles, enabled, percent(enabled, cycles), toggled, percent(toggled, cycles),
            "-", "-", run_cycles, run_enabled, percent(run_enabled, run_cycles),
            run_toggled, percent(run_toggled, run_cycles), "-", "-",
            gates[name]["clock"], gates[name]["bits"],
        ])
    return table


def summary(results, table, ungated, simulator, seconds, test):
    core, core_run = results["clock"]["core_clk"]
    packets = results["port"]["packets"][0]
    records = results["port"]["records"][0]
    lines = [
        f"+test={test}: {core} core_clk cycles from the first edge after core reset, {core_run} in the whole run "
        f"(simulator {simulator}, {seconds:.1f} s)",
        f"CTUs: {packets} packets with stat_last, {records} records, bench FIGURE ctu_cycles {results['figure']} "
        f"({core / packets:.0f} window cycles per CTU)" if packets else "CTUs: no packet with stat_last",
        "",
        f"{'SRAM macro':40} {'ce %':>8} {'ce+we %':>8} {'toggle %':>9} {'run ce %':>9}",
    ]
    for row in table:
        if row[0] == "sram":
            lines.append(f"{row[1]:40} {row[4]:>8} {row[8]:>8} {row[6]:>9} {row[11]:>9}")

    gate_rows = [row for row in table if row[0] == "clock_gate"]
    by_clock = {}
    for row in gate_rows:
        by_clock[row[16]] = by_clock.get(row[16], 0) + 1
    duties = sorted(float(row[4]) for row in gate_rows)
    weighted = sum(float(row[4]) * row[17] for row in gate_rows)
    bits = sum(row[17] for row in gate_rows)
    lines += [
        "",
        f"clock gates: {len(gate_rows)} ({', '.join(f'{count} on {clock}' for clock, count in sorted(by_clock.items()))})",
        f"ENA duty: median {duties[len(duties) // 2]:.3f} %, mean {sum(duties) / len(duties):.3f} %, "
        f"{sum(duty < 1.0 for duty in duties)} below 1 %, {sum(duty > 90.0 for duty in duties)} above 90 %",
        f"register bits behind the gates: {bits}, mean duty weighted by bits {weighted / bits:.3f} %; "
        f"{ungated} more on ungated clocks" if bits else "register bits behind the gates: none found",
    ]
    busiest = sorted(gate_rows, key=lambda row: -float(row[4]))[:5]
    lines.append("busiest gates: " + ", ".join(f"{row[1]} {row[4]} %" for row in busiest))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="release copy with rtl/, tb/, tests/cases and design.json")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--runner", required=True, help="simulator wrapper: RUNNER SOURCES.f TOPS PLUSARGS")
    parser.add_argument("--design", help="design.json with the clocks to run at (default: the copy's own)")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--macros", help="comma-separated macro instances under the DUT (default: the ten macros)")
    args = parser.parse_args()

    src = Path(args.src)
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    tsv = work / "duty.tsv"
    tsv.unlink(missing_ok=True)
    macros = args.macros.split(",") if args.macros else MACROS
    simulator = os.environ.get("SIM_TOOL", "the default simulator")

    try:
        top, timescale, plusargs, dut_top = bench_settings(args.design or src / "design.json", args.test)
        rtl = read_file_list(src / "rtl" / "files.f")
        models = sorted(path.resolve() for path in (src / "tb" / "models").glob("*.v"))
        bench = src / "tb" / f"{top}.sv"
        monitor = Path(__file__).resolve().with_name("duty_monitor.sv")
        for path in [bench, monitor] + models:
            if not path.is_file():
                raise DutyError(f"{path} is missing")

        gates, elaborated_macros, ungated = elaborate(dut_top, rtl, models, work)
        if not gates:
            raise DutyError(f"no {GATE_CELL} found in {dut_top}")

        sources = work / "sources.f"
        sources.write_text("".join(f"{path}\n" for path in rtl + models + [bench.resolve(), monitor]))
        log = work / "sim.log"
        command, status, seconds = simulate(args.runner, sources, [top, MONITOR_TOP], timescale, plusargs, log)
        (work / "command.txt").write_text(shlex.join(command) + "\n")
        if status != 0:
            raise DutyError(f"simulation ended with exit {status}, see {log}")

        results = parse_log(log, top)
        errors = check(results, macros, gates, elaborated_macros)
        if errors:
            raise DutyError("\n  ".join([f"{len(errors)} problem(s):"] + errors))
    except (DutyError, OSError, KeyError, ValueError) as error:
        print(f"duty: {error}", file=sys.stderr)
        return 1

    table = rows(results, macros, gates)
    text = summary(results, table, ungated, simulator, seconds, args.test)
    with open(f"{tsv}.new", "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in table:
            stream.write("\t".join(str(value) for value in row) + "\n")
    os.replace(f"{tsv}.new", tsv)
    (work / "summary.txt").write_text(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
