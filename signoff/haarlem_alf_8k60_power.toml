# Haarlem-ALF release 1.5 sign-off: release 1.4's function with every SRAM clock gated by
# its chip enable, laid out anew on release 1.4's outline and pins, with spare cells and a
# revision field set in metal
include = "signoff/haarlem_alf_8k60_power.limits.toml"
name = "haarlem_alf-8k60-power"
design = "$power_build/design.json"

# cfg_clk is core_clk divided by two at the source, with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# Another pair of builds is judged with -D metal_build=FOLDER -D power_build=FOLDER. The
# power before routing is read with -D power_layout=results/6_detail_place.def or the tree's.
[vars]
metal_build = "build/8k60_metal"
power_build = "build/8k60_power"
power_layout = "final/haarlem_alf.def"

# The synthesis of the patched RTL, and the release's own layout
[files]
synth = "$power_build/synth/haarlem_alf.v"
def = "$power_build/$power_layout"
gds = "$power_build/final/haarlem_alf.gds"

# Release 1.4's final layout is the start. The release keeps its outline and every pin, so
# the chip's abstract stays the same, and places, builds its trees and routes anew.
[frozen]
start = "$metal_build/final/haarlem_alf.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "bench_ctu_cycles"
max = 9555

[[mode]]
name = "func"
sdc = ["constraints/8k60/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/8k60/shift.sdc"]

# SRAM models with plain writes, the same ones our own simulations use
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer of its own clock"

# Scan ports in functional mode: a fifth of the period of the register's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Clock, reset and scan enable ports: the data ports' driver and load
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Shift mode keeps the functional budgets, against the 5.0 ns clocks
[[timing.port]]
name = "stat_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.040]
output_ns = [0.0, 1.040]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan ports in shift mode: a fifth of the 5.0 ns shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "stat_data[240]", "stat_data[241]", "stat_data[242]", "stat_data[243]", "stat_data[244]", "stat_data[245]", "stat_data[246]", "stat_data[247]", "stat_data[248]", "stat_data[249]", "stat_data[250]", "stat_data[251]", "stat_data[252]", "stat_data[253]", "stat_data[254]", "stat_data[255]"]
reason = "AXI addresses are word aligned and bits 255 to 240 of a statistics beat are ignored, by the interface specification"
