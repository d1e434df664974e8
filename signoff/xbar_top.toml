include = "signoff/xbar_top.limits.toml"
design = "designs/xbar_top.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/xbar_top/results/asap7/xbar_top/base/1_2_yosys.v"
odb = "build/xbar_top/results/asap7/xbar_top/base/6_final.odb"
gds = "build/xbar_top/results/asap7/xbar_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/abstract/xbar_tile.lef"
gds = "build/xbar_tile/results/asap7/xbar_tile/eco_hold/6_final.gds"
lib = { slow = "build/xbar_tile/abstract/xbar_tile_WC.lib", typical = "build/xbar_tile/abstract/xbar_tile_TC.lib", fast = "build/xbar_tile/abstract/xbar_tile_BC.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

[power]
mode = "func"

# Drivers and loads at every port, the clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Resets and scan ends
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_rst_n"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports in shift mode keep their budgets against test_clk
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["eg_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
