# Haarlem-ALF block limits, from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 51,000-cell estimate
cells = 102000

[limits]
ir_drop_pct = 2.5

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"

# SRAM power for static IR drop
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_128x64 = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.886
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

# functional port budgets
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

# throughput: cycles per 128x128 CTU in the sustained workload, inside the 4K120 budget
[[goal]]
figure = "bench_ctu_cycles"
max = 17300

# outline fixed at RTL freeze: 2:1 core of 280.8 x 140.4 um at 52% starting utilization,
# 2.16 um margin, so a die of 285.12 x 144.72 um
[[goal]]
figure = "die_area_um2"
max = 41263
