include = "signoff/xbar_top.limits.toml"
design = "designs/xbar_top.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

# The tile's final post-route variant (Makefile, TILE_FINAL_VARIANT), whose
# GDS the top's layout merges; a top built on another one is judged with
# -D tile_variant=NAME. The top's final variant (flow/xbar_top.mk,
# TOP_FINAL_VARIANT); an earlier stage's layout (base, the route stage) is
# measured with -D top_variant=NAME and --only, since it has no GDS
[vars]
tile_variant = "eco_close"
top_variant = "eco"

[files]
synth = "build/xbar_top/results/asap7/xbar_top/base/1_2_yosys.v"
odb = "build/xbar_top/results/asap7/xbar_top/$top_variant/6_final.odb"
gds = "build/xbar_top/results/asap7/xbar_top/$top_variant/6_final.gds"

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
gds = "build/xbar_tile/results/asap7/xbar_tile/$tile_variant/6_final.gds"
lib = { slow = "build/xbar_tile/abstract/xbar_tile_WC.lib", typical = "build/xbar_tile/abstract/xbar_tile_TC.lib", fast = "build/xbar_tile/abstract/xbar_tile_BC.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement: the RTL declares the scan ports, ties scan_out low and feeds each tile's scan_in from the port scan_in[k], which the stitched chain replaces with the last top flop before the tile; with scan_en = 0 a tile's scan_in reaches no register inside it, so the comparison holds it at 0"

# Structure: cells and pins that the netlist holds on purpose
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (flow/scripts/top_scan_stitch.tcl): a DLLx1 where a chain hands over between clk and cfg_clk flops, since no chain may cross between the two trees without one, and at each tile a DLLx1 ahead of its scan_in and another after its scan_out, both on the net of the tile's clock pin, since the tile's own clock tree is shared with no top register and a hop across it misses hold in shift mode; they lie only on scan paths, which scan_en = 0 closes in func mode"

[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "cells are framed by counting beats: a cell is exactly four beats and in_last is the source's obligation (doc/interface.rst, ING-2), so the design does not read it"

[[allow]]
what = "unread_input"
names = [
  "in_tag[0]", "in_tag[1]", "in_tag[2]", "in_tag[3]", "in_tag[4]", "in_tag[5]", "in_tag[6]", "in_tag[7]", "in_tag[8]", "in_tag[9]", "in_tag[10]", "in_tag[11]", "in_tag[12]", "in_tag[13]", "in_tag[14]", "in_tag[15]",
  "in_tag[24]", "in_tag[25]", "in_tag[26]", "in_tag[27]", "in_tag[28]", "in_tag[29]", "in_tag[30]", "in_tag[31]", "in_tag[32]", "in_tag[33]", "in_tag[34]", "in_tag[35]", "in_tag[36]", "in_tag[37]", "in_tag[38]", "in_tag[39]",
  "in_tag[48]", "in_tag[49]", "in_tag[50]", "in_tag[51]", "in_tag[52]", "in_tag[53]", "in_tag[54]", "in_tag[55]", "in_tag[56]", "in_tag[57]", "in_tag[58]", "in_tag[59]", "in_tag[60]", "in_tag[61]", "in_tag[62]", "in_tag[63]",
  "in_tag[72]", "in_tag[73]", "in_tag[74]", "in_tag[75]", "in_tag[76]", "in_tag[77]", "in_tag[78]", "in_tag[79]", "in_tag[80]", "in_tag[81]", "in_tag[82]", "in_tag[83]", "in_tag[84]", "in_tag[85]", "in_tag[86]", "in_tag[87]",
  "in_tag[96]", "in_tag[97]", "in_tag[98]", "in_tag[99]", "in_tag[100]", "in_tag[101]", "in_tag[102]", "in_tag[103]", "in_tag[104]", "in_tag[105]", "in_tag[106]", "in_tag[107]", "in_tag[108]", "in_tag[109]", "in_tag[110]", "in_tag[111]",
  "in_tag[120]", "in_tag[121]", "in_tag[122]", "in_tag[123]", "in_tag[124]", "in_tag[125]", "in_tag[126]", "in_tag[127]", "in_tag[128]", "in_tag[129]", "in_tag[130]", "in_tag[131]", "in_tag[132]", "in_tag[133]", "in_tag[134]", "in_tag[135]",
  "in_tag[144]", "in_tag[145]", "in_tag[146]", "in_tag[147]", "in_tag[148]", "in_tag[149]", "in_tag[150]", "in_tag[151]", "in_tag[152]", "in_tag[153]", "in_tag[154]", "in_tag[155]", "in_tag[156]", "in_tag[157]", "in_tag[158]", "in_tag[159]",
  "in_tag[168]", "in_tag[169]", "in_tag[170]", "in_tag[171]", "in_tag[172]", "in_tag[173]", "in_tag[174]", "in_tag[175]", "in_tag[176]", "in_tag[177]", "in_tag[178]", "in_tag[179]", "in_tag[180]", "in_tag[181]", "in_tag[182]", "in_tag[183]",
]
reason = "bits [15:0] of each port's tag are the deadline field, which the shaper replaces with the deadline it computes (doc/interface.rst, in_tag)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address's bits [1:0] are ignored (doc/interface.rst, axi_awaddr and axi_araddr)"

[[allow]]
what = "unread_input"
names = ["axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register has a writable bit in bytes 2 and 3: CTRL's fields lie in byte 0, RATE writes [15:0] and ignores WSTRB[3:2], and tile registers ignore WSTRB (doc/interface.rst, register map)"

# Faults planted in a copy of the project, each caught by the named run
[[fault]]
patch = "tests/cases/cfg_rx_byte2_dropped.patch"
fails = "bench:run/test=single_stream"

# Power and IR drop on the peak workload: the full-load window of test=workload
[power]
mode = "func"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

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
