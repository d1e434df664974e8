include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile.json"
patience = 2

[files]
synth = "build/xbar_tile/results/asap7/xbar_tile/base/1_2_yosys.v"
odb = "build/xbar_tile/results/asap7/xbar_tile/base/6_final.odb"
gds = "build/xbar_tile/results/asap7/xbar_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

# Port budgets of the tile: the project's split of each boundary path between the levels (doc/spec.rst, Port budgets).
[[timing.port]]
name = ["row_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["credit_out*"]
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["chain_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["time_now*", "tile_id*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.60]
