#!/usr/bin/env python3
# Shift simulation through every scan chain of a netlist, against the flow's chain file

import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from common import CHAIN_FILE, FINAL_NETLIST, ROOT, argument, fail, finish, input_file, main, work_dir
from netlist_sim import cell_models, simulate

CHECK = "scan_shift"

# Every flop is compared with the pattern at this many edges once the chains are full,
# so a flop out of place shows with a chance of one in 2^32 of hiding.
SNAPSHOTS = 32


def scan_setting(name):
    script = f"source flow/settings/scan.tcl\nputs $scan({name})\n"
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT).stdout.strip()


def read_chains(path):
    """Flops of each chain in shift order, from scan input to scan output."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or fields[2] not in ("port", "flop", "lockup"):
                fail(CHECK, f"cannot run: {path}:{number} is not a chain entry: {line.strip()}")
            chain, element, kind, _ = fields
            chains.setdefault(int(chain), {"flops": [], "ports": []})
            if kind == "flop":
                chains[int(chain)]["flops"].append(element)
            elif kind == "port":
                chains[int(chain)]["ports"].append(element)
    if sorted(chains) != list(range(len(chains))):
        fail(CHECK, f"cannot run: {path} does not number its chains from 0")
    for chain, entry in chains.items():
        if len(entry["ports"]) != 2 or not entry["flops"]:
            fail(CHECK, f"cannot run: chain {chain} in {path} lacks its ports or flops")
    return chains


def netlist_instances(path):
    """Instance names of the netlist, each with the form a hierarchical reference needs."""
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                name = match.group(2)
                plain = name[1:] if name.startswith("\\") else name
                instances[plain] = (match.group(1), name + " " if name.startswith("\\") else name)
    return instances


def shift_period_ns():
    with open(os.path.join(ROOT, "constraints/shift.sdc")) as handle:
        periods = {float(value) for value in re.findall(r"create_clock\s.*-period\s+([0-9.]+)", handle.read())}
    if len(periods) != 1:
        fail(CHECK, f"cannot run: constraints/shift.sdc gives the clocks {len(periods)} periods, not one")
    return periods.pop() / 1000.0


def testbench(chains, instances, clocks, period):
    count = len(chains)
    longest = max(len(entry["flops"]) for entry in chains.values())
    edges = 2 * longest + 4
    scan_in, scan_out, scan_en = scan_setting("in_port"), scan_setting("out_port"), scan_setting("enable_port")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  reg {' = 0, '.join(clocks)} = 0;",
        f"  reg [{count - 1}:0] scan_in = 0;",
        f"  wire [{count - 1}:0] scan_out;",
        "  integer errors = 0;",
        f"  integer out_errors [0:{count - 1}];",
        f"  integer flop_errors [0:{count - 1}];",
        "  integer edge_count, chain;",
        "",
        f"  haarlem_alf dut ({', '.join(f'.{clock}({clock})' for clock in clocks)},",
        f"    .{scan_en}(1'b1), .{scan_in}(scan_in), .{scan_out}(scan_out));",
        "",
        "  // Known pattern, different for every chain",
        "  function automatic bit pattern(input integer chain, input integer step);",
        "    reg [31:0] x;",
        "    begin",
        "      x = (chain + 1) * 32'h9E3779B9 ^ (step + 7) * 32'h85EBCA6B;",
        "      x = x ^ (x >> 15);",
        "      x = x * 32'h2C1B3C6D;",
        "      x = x ^ (x >> 12);",
        "      x = x * 32'h297A2D39;",
        "      x = x ^ (x >> 15);",
        "      pattern = x[0];",
        "    end",
        "  endfunction",
        "",
        "  // Flop i of a chain holds the bit shifted in i + 1 edges ago, inverted once per flop",
        "  task check_flops(input integer edges);",
        "    begin",
    ]
    for chain, entry in sorted(chains.items()):
        for index, name in enumerate(entry["flops"]):
            reference = instances[name][1]
            lines.append(f"      if (dut.{reference}.QN !== (pattern({chain}, edges - {index + 1}) ^ 1'b{(index + 1) & 1})) "
                         f"flop_error({chain}, {index}, edges);")
    lines += [
        "    end",
        "  endtask",
        "",
        "  task flop_error(input integer chain, input integer index, input integer edges);",
        "    begin",
        "      flop_errors[chain] = flop_errors[chain] + 1;",
        "      errors = errors + 1;",
        "      if (errors <= 10)",
        "        $display(\"SCAN flop %0d of chain %0d holds the wrong bit after %0d edges\", index, chain, edges);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    for (chain = 0; chain < %d; chain = chain + 1) begin" % count,
        "      out_errors[chain] = 0;",
        "      flop_errors[chain] = 0;",
        "    end",
        f"    #{period / 2:g};",
        f"    for (edge_count = 1; edge_count <= {edges}; edge_count = edge_count + 1) begin",
    ]
    for chain in sorted(chains):
        lines.append(f"      scan_in[{chain}] = pattern({chain}, edge_count - 1);")
    lines += [
        f"      #{period / 2:g};",
        f"      {' = 1; '.join(clocks)} = 1;",
        f"      #{period / 2:g};",
        f"      {' = 0; '.join(clocks)} = 0;",
    ]
    for chain, entry in sorted(chains.items()):
        length = len(entry["flops"])
        lines.append(f"      if (edge_count >= {length} && scan_out[{chain}] !== (pattern({chain}, edge_count - {length}) "
                     f"^ 1'b{length & 1})) out_errors[{chain}] = out_errors[{chain}] + 1;")
    lines += [
        f"      if (edge_count >= {longest} && edge_count < {longest + SNAPSHOTS})",
        "        check_flops(edge_count);",
        "    end",
    ]
    for chain, entry in sorted(chains.items()):
        lines.append(f"    $display(\"SCAN chain {chain} length {len(entry['flops'])} scan_out %0d wrong of "
                     f"{edges - len(entry['flops']) + 1}, flops %0d wrong\", out_errors[{chain}], flop_errors[{chain}]);")
    lines += [
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def run():
    netlist = input_file(CHECK, argument(1, FINAL_NETLIST))
    chain_file = input_file(CHECK, argument(2, CHAIN_FILE))
    chains = read_chains(chain_file)
    instances = netlist_instances(netlist)
    for chain, entry in chains.items():
        for name in entry["flops"]:
            if name not in instances:
                fail(CHECK, f"chain {chain} lists {name}, which the netlist lacks")
            if not instances[name][0].startswith(tuple(scan_setting("flop_map").split()[1::2])):
                fail(CHECK, f"chain {chain} lists {name}, which is a {instances[name][0]}, not a scan flop")
    with open(os.path.join(ROOT, "design.json")) as handle:
        clocks = [clock["port"] for clock in json.load(handle)["clocks"]]

    work = work_dir(CHECK)
    files = cell_models(CHECK, work, netlist)
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(chains, instances, clocks, shift_period_ns()))
    lines = simulate(CHECK, work, "scan_shift_tb", [bench] + files + [netlist], timeout=1800)

    results = [line for line in lines if line.startswith("SCAN chain ")]
    if "SCAN DONE" not in lines or len(results) != len(chains):
        fail(CHECK, f"cannot run: the simulation reported {len(results)} of {len(chains)} chains")
    wrong = []
    for line in results:
        fields = line.split()
        if int(fields[6]) or int(fields[11]):
            wrong.append(fields[2])
            print(f"{CHECK}: {line[5:]}")
    lengths = sorted(len(entry["flops"]) for entry in chains.values())
    flops = sum(lengths)
    text = (f"{len(chains) - len(wrong)} of {len(chains)} chains shift with their length and order, "
            f"{flops} flops in chains of {lengths[0]} to {lengths[-1]}")
    if wrong:
        text += f", chains {' '.join(wrong)} fail"
    finish(CHECK, "FAIL" if wrong else "PASS", text)


main(CHECK, run)
