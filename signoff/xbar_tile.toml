include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile.json"
patience = 2

# The tile's final post-route variant (Makefile, TILE_FINAL_VARIANT); another
# one is judged with -D variant=NAME
[vars]
variant = "eco_close"

[files]
synth = "build/xbar_tile/results/asap7/xbar_tile/base/1_2_yosys.v"
odb = "build/xbar_tile/results/asap7/xbar_tile/$variant/6_final.odb"
gds = "build/xbar_tile/results/asap7/xbar_tile/$variant/6_final.gds"

# Power and IR drop on the peak workload: the full-load window of test=workload
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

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

# Drivers and loads at every port, the clock too
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Port budgets of the tile, in both modes; the minimum delays are the
# specification's hold budgets at the tile boundary
[[timing.port]]
name = ["row_*"]
input_ns = [0.06, 0.65]

[[timing.port]]
name = ["credit_out*"]
output_ns = [-0.08, 0.70]

[[timing.port]]
name = ["eg_*"]
input_ns = [-0.035, 0.50]
output_ns = [-0.01, 0.50]

[[timing.port]]
name = ["chain_*"]
input_ns = [0.02, 0.30]
output_ns = [-0.02, 0.30]

[[timing.port]]
name = ["time_now*", "tile_id*", "rst_n"]
input_ns = [0.005, 0.60]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.33, 0.65]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.17, 0.70]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [4.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.17, 4.0]
