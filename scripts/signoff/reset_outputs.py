#!/usr/bin/env python3
# Control outputs known in every cycle after the three resets, in a four-state netlist run

import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from common import FINAL_NETLIST, ROOT, argument, fail, finish, input_file, main, work_dir
from netlist_sim import cell_models, simulate

CHECK = "reset_outputs"

# Minimum reset lengths in cycles of each domain's clock (specification, Clocks and resets)
RESETS = {"core_rst_n": ("core_clk", 16), "cfg_rst_n": ("cfg_clk", 8), "fab_rst_n": ("fab_clk", 8)}

# Control outputs by clock. The ports keep them low from the fifth edge after their
# reset input falls (interface specification, Resets), so they are checked from there.
OUTPUTS = {
    "core_clk": ["stat_ready", "dec_valid"],
    "cfg_clk": ["axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid", "axi_bresp", "axi_rresp"],
    "fab_clk": ["pt_out_valid"],
}
FIRST_EDGE = 5
CYCLES_AFTER = 80

BENCH = """`timescale 1ns/1ps
module reset_outputs_tb;

  reg core_clk = 0, cfg_clk = 0, fab_clk = 0;
  reg core_rst_n = 1, cfg_rst_n = 1, fab_rst_n = 1;
  reg stat_valid = 0, stat_last = 0, dec_ready = 1, pt_in_valid = 0;
  reg [255:0] stat_data = 0;
  reg [511:0] pt_in_data = 0;
  reg axi_awvalid = 0, axi_wvalid = 0, axi_bready = 1, axi_arvalid = 0, axi_rready = 1;
  reg [15:0] axi_awaddr = 0, axi_araddr = 0;
  reg [31:0] axi_wdata = 0;
  reg [3:0] axi_wstrb = 0;
  wire stat_ready, dec_valid, pt_out_valid;
  wire [63:0] dec_data;
  wire [511:0] pt_out_data;
  wire axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0] axi_bresp, axi_rresp;
  wire [31:0] axi_rdata;
  wire [23:0] scan_out;
  integer unknown = 0, checked = 0, stalls = 0;

  haarlem_alf dut (.*, .scan_en(1'b0), .scan_in(24'd0));

  // cfg_clk toggles at every rising edge of core_clk, so their rising edges align.
  // fab_clk runs on a phase of its own.
  always begin
    #(CORE_LOW) core_clk = 1;
    cfg_clk = ~cfg_clk;
    #(CORE_HIGH) core_clk = 0;
  end
  initial begin
    #0.3;
    forever #(FAB_HALF) fab_clk = ~fab_clk;
  end

  // Resets fall together and each rises after its minimum length
  initial begin
    #(RESET_FALL) core_rst_n = 0; cfg_rst_n = 0; fab_rst_n = 0;
  end
  initial #(RESET_FALL + CORE_RESET) core_rst_n = 1;
  initial #(RESET_FALL + CFG_RESET) cfg_rst_n = 1;
  initial #(RESET_FALL + FAB_RESET) fab_rst_n = 1;

CHECKS
  // One AXI write and one read after the resets, each given 32 cycles to be taken
  integer waited;
  initial begin
    #(RESET_FALL + LONGEST_RESET + 8 * CFG_PERIOD);
    @(negedge cfg_clk);
    axi_awaddr = 16'h0040; axi_wdata = 32'h0000_0003; axi_wstrb = 4'hf;
    axi_awvalid = 1; axi_wvalid = 1;
    waited = 0;
    @(posedge cfg_clk);
    while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 32) begin
      waited = waited + 1;
      @(posedge cfg_clk);
    end
    if (waited == 32) stalls = stalls + 1;
    @(negedge cfg_clk);
    axi_awvalid = 0; axi_wvalid = 0;
    repeat (4) @(negedge cfg_clk);
    axi_araddr = 16'h0000; axi_arvalid = 1;
    waited = 0;
    @(posedge cfg_clk);
    while (axi_arready !== 1'b1 && waited < 32) begin
      waited = waited + 1;
      @(posedge cfg_clk);
    end
    if (waited == 32) stalls = stalls + 1;
    @(negedge cfg_clk);
    axi_arvalid = 0;
  end

  // One pass-through word
  initial begin
    #(RESET_FALL + FAB_RESET + 8 * FAB_PERIOD);
    @(negedge fab_clk) begin pt_in_valid = 1; pt_in_data = {16{32'hA5C3_0F96}}; end
    @(negedge fab_clk) pt_in_valid = 0;
  end

  initial begin
    #(RUN_LENGTH);
    $display("RESET DONE checked %0d unknown %0d stalls %0d", checked, unknown, stalls);
    $finish;
  end

endmodule
"""


def checks():
    """Each output is sampled at every rising edge of its clock from the fifth edge after
    its reset falls; the registers behind it change 10 ps after that edge."""
    lines = []
    for clock, ports in OUTPUTS.items():
        reset = next(name for name, (domain, _) in RESETS.items() if domain == clock)
        lines += [
            f"  integer {clock}_edges = 0;",
            f"  always @(posedge {clock}) begin",
            f"    if ({reset} === 1'b0 || {clock}_edges > 0) {clock}_edges = {clock}_edges + 1;",
            f"    if ({clock}_edges >= {FIRST_EDGE}) begin",
        ]
        for port in ports:
            lines += [
                "      checked = checked + 1;",
                f"      if (^{port} === 1'bx) begin",
                "        unknown = unknown + 1;",
                f"        if (unknown <= 20) $display(\"RESET {port} is %b at {clock} edge E%0d\", {port}, {clock}_edges);",
                "      end",
            ]
        lines += ["    end", "  end", ""]
    return "\n".join(lines)


def run():
    netlist = input_file(CHECK, argument(1, FINAL_NETLIST))
    with open(os.path.join(ROOT, "design.json")) as handle:
        periods = {clock["port"]: round(clock["period_ns"] * 1000) for clock in json.load(handle)["clocks"]}
    if periods["cfg_clk"] != 2 * periods["core_clk"]:
        fail(CHECK, "cannot run: cfg_clk is not core_clk divided by two")

    core, cfg, fab = periods["core_clk"], periods["cfg_clk"], periods["fab_clk"]
    fall = 0.2
    lengths = {reset: periods[clock] * cycles / 1000 for reset, (clock, cycles) in RESETS.items()}
    values = {
        "CORE_LOW": f"{(core // 2) / 1000:g}", "CORE_HIGH": f"{(core - core // 2) / 1000:g}",
        "FAB_HALF": f"{fab / 2000:g}", "FAB_PERIOD": f"{fab / 1000:g}", "CFG_PERIOD": f"{cfg / 1000:g}",
        "RESET_FALL": f"{fall:g}", "CORE_RESET": f"{lengths['core_rst_n']:g}",
        "CFG_RESET": f"{lengths['cfg_rst_n']:g}", "FAB_RESET": f"{lengths['fab_rst_n']:g}",
        "LONGEST_RESET": f"{max(lengths.values()):g}",
        "RUN_LENGTH": f"{fall + max(lengths.values()) + CYCLES_AFTER * core / 1000:g}",
    }
    bench_text = BENCH.replace("CHECKS\n", checks() + "\n")
    for name in sorted(values, key=len, reverse=True):
        bench_text = bench_text.replace(name, values[name])

    work = work_dir(CHECK)
    files = cell_models(CHECK, work, netlist)
    bench = os.path.join(work, "reset_outputs_tb.sv")
    with open(bench, "w") as handle:
        handle.write(bench_text)
    lines = simulate(CHECK, work, "reset_outputs_tb", [bench] + files + [netlist], timeout=900)

    done = [line for line in lines if line.startswith("RESET DONE")]
    if not done:
        fail(CHECK, "cannot run: the simulation gave no result")
    fields = done[0].split()
    checked, unknown, stalls = int(fields[3]), int(fields[5]), int(fields[7])
    for line in [line for line in lines if line.startswith("RESET ") and line != done[0]][:10]:
        print(f"{CHECK}: {line[6:]}")
    if checked == 0:
        fail(CHECK, "cannot run: no output was sampled")
    ports = sum(len(ports) for ports in OUTPUTS.values())
    text = (f"{unknown} unknown of {checked} samples of {ports} control outputs, from edge {FIRST_EDGE} "
            f"of each reset to {CYCLES_AFTER} core_clk cycles after the last")
    if stalls:
        text += f", and {stalls} AXI accesses were not taken"
    finish(CHECK, "PASS" if unknown == 0 else "FAIL", text)


main(CHECK, run)
