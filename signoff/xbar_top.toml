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
gds = "build/xbar_tile/results/asap7/xbar_tile/base/6_final.gds"
lib = { slow = "build/xbar_tile/abstract/xbar_tile_WC.lib", typical = "build/xbar_tile/abstract/xbar_tile_TC.lib", fast = "build/xbar_tile/abstract/xbar_tile_BC.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

[power]
mode = "func"
