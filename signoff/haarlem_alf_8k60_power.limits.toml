# Haarlem-ALF 8K60 low-power revision limits: release 1.4's function at 1.17 GHz on the same
# outline and pins, from the specification. Every limit of the 8K60 grade stands unchanged,
# and power on the workload at the typical corner is held to 64.0 mW, 20% below the 80.29 mW
# that the 8K60 grade drew with release 1.4's function. The SRAM powers for static drop stay
# as they are, since they bound each macro's current when it is accessed.
# 8K60 is 60 x 34 CTUs a picture at 60 pictures a second, 122,400 CTUs a second for one engine.
# At 1.17 GHz that leaves 9,555 cycles a CTU. The port budgets, the fabric clock, scan shift
# and the outline are release 1.0's, because the pins and the wire to them stay where they are.
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 51,000-cell estimate
cells = 102000

[limits]
ir_drop_pct = 2.5

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"

# SRAM power for static IR drop, scaled from the 1.06 GHz figures by the clock
[power]
macro_mw.fakeram7_256x256 = 4.42
macro_mw.fakeram_256x128 = 2.76
macro_mw.fakeram7_128x64 = 1.10

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.855
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.710
uncertainty_ns = [0.008, 0.057]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.057]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.038]

# functional port budgets, unchanged
[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.040]
output_ns = [0.0, 1.040]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# throughput: cycles per 128x128 CTU in the sustained workload, inside the 8K60 budget
[[goal]]
figure = "bench_ctu_cycles"
max = 9555

# release 1.0's outline: a die of 285.12 x 144.72 um
[[goal]]
figure = "die_area_um2"
max = 41263

# power on the sustained workload at the typical corner, at the 0.855 ns clock
[[goal]]
figure = "power_mw"
max = 64.0
