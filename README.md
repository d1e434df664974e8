# Acrylic-XBAR

Acrylic-XBAR is the rate-controlled buffered crossbar of one switching plane of a carrier
Ethernet switch: eight 50GbE ingress ports and eight egress ports, each carrying a 32-byte cell
(four 64-bit beats) every four cycles, in ASAP7 at 900 MHz. Each ingress port has a shaper that
looks its flow up in a 256x64 SRAM, stamps the cell with an eligibility time and a deadline, and
sends it on its row bus to all eight output tiles. Each tile (`xbar_tile`, hardened once and
placed eight times under `xbar_top`) holds one crosspoint queue per input and grants the
eligible queue head with the earliest deadline, modulo 2^16 cell times. Configuration is an
AXI4-Lite slave on a clock at half the core rate.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review cases with their tests are in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs from and gets
from the block is in [doc/integration.rst](doc/integration.rst).

<img src="runs/xbar_tile_route.png" alt="routed xbar_tile" height="260">
<img src="runs/xbar_top_route.png" alt="routed xbar_top" height="260">

The routed tile after its post-route stages (left, 49.3 x 183.1 um, run 27-4, the layout signed
off in run 27-6) and the top at its route stage (right, 477.5 x 247.3 um: the eight tiles in one
row, the SRAM columns at both ends, the row buses in the bands above and below, the clock trunks'
nets highlighted in green, run 27-5; its post-route stages have not finished).

## Status

The design is **not signed off** at either level.

- The RTL changed after freeze for two faults, each with a test that fails on the RTL before
  the change (commit e43c7fc, section RTL freeze): an AXI4-Lite access now takes effect only
  after its handshake, so a configuration reset that cuts off a write before the readies meet
  the valids leaves RATE and tile CTRL as they were (`test=cfg_reset_unaccepted`), and a cell
  stamped with `shape_en` clear restarts its flow at `now`, so no lead built without shaping
  outlasts it and every stamp stays within 2^15 cell times of `now` (`test=stamp_shape_switch`).
  Both changes are in `xbar_cfg` and `xbar_shaper`, at the top; the tile's RTL is unchanged.
- Sign-off now takes power and IR drop over the full-load window of the workload run, the peak
  workload of the requirements (`power.from_ns` and `power.to_ns` in both configurations). Until
  now they were taken over the whole run, which also holds a 150 us pause and light traffic.
- The tile is **signed off**: `SIGNOFF PASS xbar_tile: 28 passed` on its final layout, built
  again from RTL with the same stamps (runs 29-1 and 29-3, flow of 6394574, runs/29_rebuild.rst:
  gate-level simulation of every run, `test=single_stream` at its present length among them,
  on both netlists), as in run 27-6 (flow of 10bf3ae, runs/27_tile_close.rst), with power and IR drop over the peak workload's
  full-load window: 13.36 mW, IR drop 0.342% on VDD and 0.349% on VSS against 0.4%, setup
  +8.1 ps at SS, hold +3.5 ps at FF, port skew 51.0 ps against 55.6 ps, no data pin over
  0.32 ns (worst 0.310 ns), clock-pin slew 55.5 ps at TT. The layout has the M5 strap pair that
  the grid stage adds at the core's east edge (`flow/scripts/tile_eco_grid.tcl`, runs 24-1 and
  24-2), which took the drop from 0.541% (run 23-2) under the limit. On the way, the rail
  stage's short was cleared by its move in a session of its own (run 26-8), and the closing
  stage's net split now puts the copy behind the buffer: driven from the buffer's input net it
  read 386.4 ps at its own input, the one miss of the first run on this layout (runs 27-1 to
  27-4).
- The top has been routed on the current RTL (run 27-5, 0 violations after eight passes of
  detailed routing, 1 h 41 min on 10 threads), on the views of the tile of run 26-8; the final
  tile's views differ from those by at most 2.15 ps, at one clock-to-output arc (run 27-3), and
  sign-off reads the final ones. Sign-off's power, IR, timing and clock checks on its route
  stage (run 27-8): power 181.9 mW over the peak window, IR drop 1.862% on VDD and 1.741% on
  VSS against 2.0% (passed), clock-pin slew 44.6 ps at TT and port skew 35.1 ps at SS
  (passed); **open**: setup -14.5 ps at SS (11 endpoints, from `u_tile2/credit_out[3]` into a
  shaper), hold -10.7 ps at FF (14 endpoints, `g_shaper[7]`'s row registers into `u_tile5`)
  and -3.1 ps at SS (one input port), and one data pin at 0.331 ns. The IR drops of both levels
  add to 0.937% at 1.25 times the peak power against 3% (`scripts/ir_sum.py` on runs 27-6 and
  27-8). The post-route slew stage with cells, which was to repair those, did not converge on
  it (runs 27-7 and 27-9), and the top's later stages and its whole sign-off run were not run
  on this layout.
- The top's last finished layout is that of run 19-4 (flow of 9171dd3, sign-off run 19-5:
  SIGNOFF OPEN), on the RTL before e43c7fc, so it carries both faults that e43c7fc mends. The flow
  now places and routes the top on the tile's route-stage views beside the tile's post-route
  stages, and reads the final views from the threshold-voltage stage on (4b01b2c); it makes a
  hold margin of 20 ps at global route. On this machine the tile was built again from RTL (run
  30-1, the stamps of run 29-1, 1.4 to 2 times slower than there): its detailed route took
  1 h 39 min, and at 11:29 it had reached `eco_slew`, 5 h into the build, with the grid, rail,
  last and closing stages still to run. The top on its route-stage views (runs 30-3 to 30-5)
  reached its global-route repair (setup 0.0 ps, hold +1.5 ps, 56,343 cells), where the 20 ps
  hold step put more than 6,000 delay cells ahead of endpoints in its first round; run 30-4's
  version of that step stopped in its legalization (DPL-0036, 19 cells), and run 30-5's (on
  3233641) in the full global route that it runs before the cells are legalized (GRT-0116,
  congestion). Neither level's layout finished: the tile was in its rail stage after
  `eco_grid_vt` at 12:21 (runs/30_top_beside_tile.rst).
- The floorplan check (`scripts/check_floorplan.tcl`) holds the tile's targets on its globally
  placed database in CI and on its placed database in `make signoff`, and the top's on a
  floorplan that CI builds from its own netlist on the tile's early abstract (without the
  tile's Liberty) and on the routed top in `make signoff`. At the floorplan stage it prints the
  cell keep-out round the macros and the signal layers as not judged, and on the placed tile
  the signal layers, which the flow's `MAX_ROUTING_LAYER` holds. The top's step in
  `make signoff` has not run yet, since no routed top exists on the current RTL.
- `make signoff` from a clean checkout builds the tile and then the top, more than one working
  session holds, so that run and the release need a build that continues across sessions. On
  the machine of run 29-1 the tile took 5 h 51 min from an empty build folder at 8 threads
  (3 h 00 min to `eco_grid_vt`), and on the slower machine of run 30-1 its stages took 1.4 to
  2 times as long; the top took 38 minutes from floorplan to global route and 1 h 41 min of
  detailed routing at 10 threads (run 27-5). The top's flow therefore starts from the tile's
  route stage (`make xbar_top-route-stage` beside `make tile`).

Closed so far:
- The tile: `SIGNOFF PASS` on its final layout with power and IR on the peak workload (run 27-6,
  and again with the present bench in run 29-3).
- RTL of both levels, specification, interface and review table, reference model, testbench
  and bound assertions. `signoff run --only lock,design,bench,mutants,coverage` passes at both
  levels (top: 16 of 16 bench items, mutants 26 of 30, control 19 of 20, 99.5% of lines and
  99.3% of branches covered; tile: 15 of 15, mutants 30 of 30, control 19 of 20; runs 28-3 and
  28-4). The survivors of those draws have no test yet: at the top, bit 28 of a tile's OVERDUE
  counter stuck at 0, one bit of a tile's chain output inverted in its reset value, a crosspoint
  queue's `pin_valid` stuck at 1, a lost reset in the logic of a tile egress's `cell_sent`, and
  (control) a shaper's `request_served` held at 0; in the tile, bit 24 of OVERDUE stuck at 0
  (control).
- `test=single_stream` streams one input to output 0 until tile 0 has sent 2^16 cells, and
  reads every tile's CELLS, so a chain response's data byte 2 is compared at the top's ports;
  sign-off's faults check plants a response register in `xbar_cfg` that never loads that byte
  (`tests/cases/cfg_rx_byte2_dropped.patch`), and the run fails on it (runs 28-2 and 28-5). Only
  bit 16 of that byte is ever set in a run, and bits [31:24] of a tile register are set only
  after 2^24 cells counted (about 74.6 ms at line rate), which no run reaches: a fault that
  holds bits [23:17] or [31:24] of a chain response at 0 shows at no output of these runs. The
  run takes 266,829 cycles, and the twelve runs took 36 to 43 s together (runs 28-1 and 28-6),
  about the 40 s over which sign-off notes that gatesim and mutants slow down.
- The scan chains of both levels (the tile's 8,875 flops, the top's eight chains of 80,527 flops
  through the tiles with 16 lockup latches), shifted through in `scripts/scan_shift.sh` (the top
  on run 19-4's layout, not yet on run 27-5's; the tile on run 27-4's `eco_close`).
- The four-state reset simulation (`scripts/four_state_reset.sh`, Icarus), in CI with its
  self-test.

Open:
- The top's layout on the current RTL and the final tile views, through the threshold-voltage
  stage, the GDS and final report, then its whole sign-off run (equivalence, gate-level
  simulation of every run including `test=single_stream`, DRC, LVS, the floorplan check on the
  routed top, flat timing, port skew, IR drop and the per-bump currents, which
  `scripts/bump_currents.py` takes from the top's IR analysis in `make signoff` but has not yet
  taken from a layout, so the integration notes still give run 16-7's table). The
  pending rows `xbar_top:slack` and `xbar_top:electrical` hold run 27-8's figures on run 27-5's
  route stage, and `xbar_top:record` waits for a passing run.
- The hold fall at FF into `u_tile5` (-10.7 ps on run 27-5, -11.0 ps on the scratch top of run
  26-7) came with the fitted wire capacitance of the stages before detailed routing
  (`flow/xbar_top/layer_rc.tcl`, from a fit to signal nets); the clock trunks, on a non-default
  rule, extracted lighter than the platform's values (M5 0.82 of it, run 26-2), so the
  global-route balance of the trunk taps may read them as too heavy. Not traced.
- Flat timing of the whole hierarchy and port skew across the levels (`flat_timing`,
  `port_skew`): last run on run 19-5's layout; not run on run 27-5's.
- The top's hold margin at global route: 20 ps on the routes' parasitics gave more than 6,000
  endpoints a delay cell in run 30-4, against 42 under the tree stage's 10 ps, while the fall
  from the routes' estimate to the extraction was seen on the row paths into `u_tile5`
  (runs 26-7 and 27-5). Whether the margin should be that wide everywhere has not been judged
  on a routed result. Since f25d36c the step legalizes each round's cells before routing
  them (run 30-5 had routed them unlegalized and stopped on congestion). On that flow (run
  30-6) 6,189 cells went in in the first round, after which hold read -25.1 ps and setup
  -39.5 ps, and four rounds left setup between -22.6 and -67.3 ps and hold between -3.2 and
  +6.0 ps: the step does not converge, and no run has passed it, so the top's flow as committed has no
  known way through global route. The top is placed on the tile's route-stage views, whose clock tree the
  tile's later stages change (clock-pin slew 103.2 ps at TT at the route stage, 56.2 ps after
  `eco_slew`, run 30-1): how far its hold at the tile's pins moves on the final views has not
  been measured.
- The other open cases of the clock structure's review (C3 to C9, C11): among them the taps on
  the routed extraction (C6).

## RTL freeze

RTL freeze is declared at commit 05b0eca: the RTL in `rtl/` at that commit is the frozen RTL,
and any later change needs a reason from a report, a review case or a failing test. Commit
e43c7fc changed `xbar_cfg` and `xbar_shaper` after freeze for the two failing tests
`test=cfg_reset_unaccepted` and `test=stamp_shape_switch` (section Status). The top is to be laid out
again on that RTL rather than patched by an ECO, since no routed top was frozen.

| item | value |
|---|---|
| `QUEUE_DEPTH` | 3 (`rtl/xbar_pkg.sv`; runs/qd_choice.rst) |
| Tile cells | 22,178 at synthesis, 30,882 routed (run 09-2) |
| Top's own cells | 39,389 at synthesis, 42,078 placed (run 10-3); 39,554 at synthesis on the RTL of e43c7fc |
| Tile outline | die 49.302 x 183.060 um, core 48.222 x 180.900 um |
| Top outline | die 477.522 x 247.320 um, core 466.722 x 243.000 um (5.400, 2.160 to 472.122, 245.160) |

## Targets and measured results

| target | limit | measured | commit, run |
|---|---|---|---|
| Ingress throughput, workload | 100% of line rate | 100% | 269b6cb, `signoff --only bench` (`bench_ingress_rate_pct`) |
| Egress throughput, workload | 100% of line rate | 100% | 269b6cb, same run (`bench_egress_rate_pct`) |
| One input to one output (R1) | 100% | 100% (single stream and permutation) | 269b6cb, same run |
| Tile latency, first beat (R15) | at most 9 cycles | 7 at all four phases (13 from ingress) | 269b6cb, same run |
| Mutants caught, all modules | at least 85% | top 86.7% (26 of 30), tile 100% | 9dafffd, runs 28-3 and 28-4 (`signoff --only lock,design,bench,mutants,coverage` at both levels) |
| Mutants caught, control logic | at least 70% | top 95%, tile 95% | 9dafffd, same runs |
| Tile cells | about 25,000 | 22,558 at synthesis, 23,472 placed | runs 02 and 03 |
| Top's own cells | about 39,400 (ceiling 79,000; the plan's 17,000 corrected at trial synthesis) | 39,389 at synthesis, 54,232 routed | 05b0eca, run 10-3; a5133ff, run 16-4 |
| Outlines (goals) | tile at most 9,030 um2, top at most 121,000 um2 | tile 9,025.2 um2, top 118,101.7 um2 | 1ad163c, run 03; f49cb75, run 04 |
| Tile outline | 3.75:1 at 54% | 3.75:1, 53.9% at floorplan, 54.9% placed | 1ad163c, run 03 |
| Tile pitch and channels | 50 um, channels at most 12 um | 50 um (within one site), channels 0.67 um | f49cb75, run 04 |
| Setup at SS, tile placed | WNS no worse than -55 ps | +151.5 ps, TNS 0 | 1ad163c, run 03 |
| Setup at SS, top placed | WNS no worse than -55 ps | +140.4 ps (`clk`), +467.7 ps (`cfg_clk`) | 269b6cb, run 05 |
| SLVT share | at most 25% of cells | tile 13.8%, top 6.0% (placed) | runs 03 and 04 |
| Routing layers | tile M1 to M6, top signals to M7 | set in the flows; the floorplan check holds the flows' top layer, and the signal layers on a routed database | 1ad163c; d0b7f08 |
| Tile setup at SS, routed | WNS not negative | +8.1 ps (sign-off, `eco_close`); +7.1 ps on run 26-8's layout (run 27-1); -92.8 ps before the post-route change (run 08) | 6394574, run 29-3 on run 29-1; 10bf3ae, run 27-6 on run 27-4; e699bbb, run 27-1 |
| Tile hold, routed, both modes | WNS not negative | +6.0 ps at FF, output hold +3.5 ps at FF (sign-off, `eco_close`); the tile of run 20-8: -3.0 ps at FF at one endpoint | 10bf3ae, run 27-6; 5aeaaf4, run 20-9 |
| Tile clock slew at TT | at most 60 ps | 55.5 ps, 0 of 8,875 pins over | 10bf3ae, run 27-6 |
| Tile data slew, Liberty limit | at most 0.32 ns | no pin over, worst 0.310 ns at SS (run 27-1, with the split's copy on the buffer's input net: 1 pin over, 0.386 ns) | 10bf3ae, run 27-6; e699bbb, run 27-1 |
| Tile port skew at SS | at most 55.6 ps | 51.0 ps (56.5 ps before the closing stage, run 26-8) | 10bf3ae, run 27-6 |
| Tile DRC, LVS | clean | 0 DRC (258 rules), LVS pass | 10bf3ae, run 27-6 |
| Tile IR drop, peak workload | at most 0.4% per rail | 0.342% (VDD), 0.349% (VSS) on `eco_close`; 0.541% (VDD) on the route stage before the grid stage's strap pair (run 23-2) | 10bf3ae, run 27-6; 5b696c0, run 23-2 |
| Tile power, peak workload | measured | 13.36 mW at TT over the full-load window (clock 5.49 mW, leakage 0.08 mW) | 10bf3ae, run 27-6 |
| Tile gate-level simulation | every bench run passes | pass, 24 of 24 items: all 12 runs on the synthesized and final netlists from three random starts and all ones, `test=single_stream` (266,829 cycles) among them | 6394574, run 29-3 on run 29-1 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed on the bench of 9dafffd, with the figures of run 27-6 (run 29-3); run 27-6: 27 checks passed, power and IR on the peak workload, figures in `runs/signoff.csv`; on run 26-8's layout: SIGNOFF FAIL on one data slew pin and a stale pending row (run 27-1) | 10bf3ae, run 27-6 on run 27-4; e699bbb, run 27-1 |
| Top sign-off | SIGNOFF PASS | not run whole on the current RTL; on run 27-5's route stage, `--only power,ir,slack,electrical,clocks`: power, IR and clocks pass, slack and electrical open (run 27-8); run 19-5 on an earlier RTL and tile: SIGNOFF OPEN, 26 passed | 38bc9ac's top flow, run 27-8 on run 27-5; 9171dd3, run 19-5 |
| Tile scan chain | every flop on a chain | 1 chain of 8,875 flops, shift passes (SCAN SHIFT PASS, none inverting) | `scripts/scan_shift.sh xbar_tile` on run 27-4's `eco_close`, at 10bf3ae's flow |
| SLVT share, tile routed | at most 25% | 4.9% | 2fff826, run 09-3 |
| Top global route | no overflow | 0 (and 0 with the clock trunks) | a5133ff, run 16-3; 2aa9815, run 18-5 |
| Top setup and hold, routed | WNS not negative | route stage: setup -14.5 ps at SS (11 endpoints), hold -10.7 ps at FF (14 endpoints into `u_tile5`) and -3.1 ps at SS (missed; the post-route stages that repair them have not finished); run 19-5 after the post-route stages on an earlier RTL: hold -1.6 ps at FF | run 27-8 on run 27-5; 9171dd3, run 19-5 |
| Top port skew | at most 55.6 ps | 35.1 ps at SS, 21.5 ps at TT, 13.1 ps at FF (route stage) | run 27-8 on run 27-5 |
| Top clock slew at TT | at most 60 ps | 44.6 ps, 0 of 9,549 clock pins over (route stage; run 19-5: 60.9 ps) | run 27-8 on run 27-5 |
| Top data slew, Liberty limit | at most 0.32 ns | 1 pin over at SS, 0.331 ns at `_37223_/A` (route stage, missed; run 19-5: 69 pins, worst 0.626 ns) | run 27-8 on run 27-5 |
| Top DRC, LVS, IR drop, gate-level simulation | pass; IR at most 2.0% | IR on the peak workload 1.862% (VDD), 1.741% (VSS), 181.9 mW (route stage); DRC, LVS and gate-level simulation not run on the current RTL's layout (passed on run 19-5's) | run 27-8 on run 27-5; 9171dd3, run 19-5 |
| Flat timing, whole hierarchy | WNS not negative | setup -295.0 ps at SS through the tile's row-pin hold cells, hold -10.2 ps at FF in `func` and -10.8 ps in `shift`, all from `eg_ready` into the tiles' egress registers (missed; run 16-8: setup -267.2 ps, hold -130.5 ps) | 6e46c59, `scripts/flat_check.sh flat_timing` on run 19-5 with the tile's run 16-6 |
| Port skew across the levels | at most 55.6 ps | 60.6 ps at SS (9 of 8,074 registers over, missed), 42.4 ps at FF (run 16-8: 129.5 and 116.8 ps) | same, `scripts/flat_check.sh port_skew` |
| IR drop, tile and top added | at most 3% at 1.25 x peak | 0.937% at 1.25 x (0.750% at the peak, `u_tile0` VSS: tile 0.349% + top 0.401%), IR SUM PASS | `scripts/ir_sum.py` on runs 27-6 and 27-8 |
| Top scan chains | every flop on a chain | 8 chains of 10,065 to 10,066 flops through the tiles, 80,527 in all, 16 lockup latches at the tiles' scan ports, shift passes | 6e46c59, `scripts/scan_shift.sh xbar_top` on run 19-4 |
| SLVT share, routed | at most 25% | tile 4.8%, top 6.9%, whole 5.2% | 05ebdb5, `scripts/slvt_share.py` in run 16-8 |
| Top after the tree, placement parasitics | as the tile | setup 0.0 ps at SS, hold +10.0 ps at FF, mean latency 644.8 ps (`clk`) and 651.1 ps (`cfg_clk`) at SS, clock slew 54.2 ps at SS, trunk on double spacing; 596.2 ps and 61.2 ps with the double-width trunk (run 16-2 with the stock tree: -11.1 ps, -6.6 ps, 892.3 ps) | 3fea5ee, run 17-14; 8dfff8d, run 17-7 |
| Top at global route | setup and hold not negative | on the tile built on its budgets, with the crossing step and the limit at the tile pins: setup 0.0 ps at SS and FF, hold +0.4 ps at FF, no overflow, no net across the row, 1 pin over 320 ps; on the signed-off tile's views: hold -5.7 ps at FF (scratch run 20-2); run 18-6: hold -0.8 ps at FF | 5aeaaf4, run 20-10; 54e74d0, scratch run 20-2; scratch run 18-6 with the repair script of e220438 |
| Top port registers at global route | within 55.6 ps of the mean | 52.7 ps at SS, 44.8 ps at TT, 40.6 ps at FF (run 18-5: 51.3, 43.5 and 39.3 ps; run 16-3: 66.9 and 76.0 ps) | run 18-6; 2aa9815, run 18-5 |
| Top detailed route with the clock trunks | no violation | 0 after eight passes (25,884 after the first), 1 h 41 min on 10 threads; the post-route slew stage's incremental route: 1,326 left after 64 passes (run 27-7) | 38bc9ac, run 27-5 |
| Flat hold between the levels at FF, global route | not negative | +29 to +78 ps on every interface but egress, -8.3 ps there (first pass, routed: -38.0 ps on egress) | ef2dfc7, run 17-13 (estimated parasitics) |
| Port skew across the levels, global route | at most 55.6 ps | 50.9 ps at SS, tile means -20.1 to +3.1 ps from the top's (first pass, routed: 129.5 ps) | ef2dfc7, run 17-13 (estimated parasitics) |
| Clock trunks: taps at global route | one latency for every tap | 597.5 to 623.2 ps at SS, 366.3 to 394.6 ps at FF over 41 taps; `cfg_clk` mean within 3.5 ps of `clk`'s | 9e8a535, run 17-11 |
| Coverage | 90% of lines and branches | top 99.5% lines, 99.3% branches; tile 99.6% lines, 100% branches | 9dafffd, runs 28-3 and 28-4 |

Placement figures come from placement parasitics and ideal clocks, and every figure that rests
on the SRAM's typical-only timing view or on the tile's abstract is an estimate. The runs are
listed in [runs/runs.csv](runs/runs.csv), with records in `runs/*.rst`.

## Building

The project needs, on the machine: `signoff` (the sign-off command, /opt/signoff), OpenROAD
and OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow) with the ASAP7 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3, with numpy for
`scripts/fit_layer_rc.py` (which writes `flow/xbar_top/layer_rc.tcl` from a routed top's net RC
table; no build step runs it). Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile through global placement with its stage gates, the top's synthesis, `signoff run --early` on the placed tile and on the top's netlist, the top's floorplan stage on the tile's early abstract without the tile's Liberty (`make ci-top-floorplan`, in `build/ci_top`), the floorplan check on the globally placed tile and on that top floorplan with a deliberate failure of each, the four-state reset simulation and its self-test, a parse of every document, and last the top's planted faults (`signoff run --only faults`, `[[fault]]` in `signoff/xbar_top.toml`) (14 steps, all of which must pass) |
| `make signoff` | both levels to GDS, a whole `signoff run` of each (the tile first, since the top's run reads its verdict), then the project's own checks (SLVT share, utilization, floorplan targets of the placed tile and of the routed top, flat timing, port skew, IR sum, the current of each bump from the top's IR analysis (`scripts/bump_currents.py`), four-state reset, scan shift) and the reports of flat timing by interface and of the tile's hold budgets; after the builds, up to five steps run side by side where their inputs allow (`SIGNOFF_JOBS` threads for each level's run, half as many for each flat check) |
| `scripts/flat_check.sh interfaces` | flat timing at SS and FF in both modes by interface between the top and the tiles (row buses, credits, egress, register chain, time base and reset, scan, and the paths inside each level), each interface's register clock arrivals, and the transfers between `clk` and `cfg_clk`; a report in `build/flat/interfaces/<mode>/<corner>/interfaces.txt`, failing only when it cannot make its tables |
| `scripts/flat_check.sh budgets` | the arrivals at the tile's pins at SS and FF in both modes, by interface and direction, against the mean clock arrival at the registers that receive them, and the minimum input or output delay that the tile's constraints could carry from them (doc/spec.rst, "Minimum delays at the tile boundary"); a table in `build/flat/budgets/budgets.txt`, failing only when it cannot make it |
| `scripts/flat_check.sh arrivals PIN...` | the clock arrival at SS and FF in `func` at the pins that the patterns (or `@file` lists of them) name, such as `'u_tile*/clk'` and clock buffer outputs, on the routed extraction of both levels, into `build/flat/arrivals/arrivals.txt` |
| `make tile` | the tile from RTL to GDS, its nine post-route stages (`tile-eco`, `tile-vt`, `tile-hold`, `tile-slew`, `tile-grid`, `tile-grid-vt`, `tile-rail`, `tile-last`, `tile-close`), its abstract and its timing views at three corners from the last (variant `eco_close`) |
| `make xbar_top-route` | the top through the tree, global route with its repair and hold margin (`flow/scripts/top_grt_repair.tcl`), detailed routing and extraction on the tile's route-stage views, then on the tile's final views its threshold-voltage repair of hold, setup and data slew (variant `eco`, `flow/scripts/top_eco_vt.tcl`, which adds no cell), GDS and final report; that stage stops unless the two views' abstracts are the same file, and `TOP_TILE_PLACE_VIEWS=final` builds the whole top on the final views (`flow/xbar_top.mk`, Tile views) |
| `make xbar_top-route-stage` | the top through detailed routing and extraction, which needs the tile only through its route stage: after `make tile-route` it runs beside `make tile` (7 threads beside the tile's 8) |
| `make xbar_top-place` | the top through placement, with the tile's route-stage views |
| `make all` | both levels |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (`HANDOFF_DIR`), after both levels' builds; `make handoff-self-test` shows it failing on a missing or empty view |

Every flow stage gates its own result and reruns only when the content of its inputs changes.
Two post-route scripts of the top with cells stay in the tree outside the flow and CI:
`flow/scripts/top_eco_slew.tcl`, which the flow of commit 6394574 runs as the variant
`eco_slew` (its incremental routes did not converge, runs 27-7 and 27-9), and
`flow/scripts/top_eco_hold.tcl`, never in the flow, last changed at e8c1ed0 and run once by
hand at f76467d (run 17-10).
Builds go under `build/`, which is never committed.

## Hand-off views

`make handoff` builds the tile (`make tile`) and the top (`make xbar_top-route`) where their
stamps are out of date, then `scripts/handoff.sh` copies or writes each view below into
`build/handoff/`. The script prints one `HANDOFF FAIL` line for every view that is missing,
empty or fails its check, and exits non-zero if there is any. `SHA256SUMS` lists every view.

| view | path under `build/handoff/` | made by |
|---|---|---|
| GDS of the tile (variant `eco_close`) | `xbar_tile/xbar_tile.gds` | `make tile`, copied |
| GDS of the top, with the tile's layout merged in | `xbar_top/xbar_top.gds`, `xbar_top/gds_check.txt` | `make xbar_top-route`, copied; `scripts/handoff_check.py gds` (KLayout) checks each of the eight placements against the tile's own GDS |
| Tile abstract | `xbar_tile/xbar_tile.lef` | `make tile` (`flow/scripts/tile_views.tcl`), copied |
| Tile Liberty at SS, TT and FF | `xbar_tile/xbar_tile_WC.lib`, `_TC.lib`, `_BC.lib` | same, one session a corner |
| Scan-inserted netlists as routed | `xbar_tile/xbar_tile.v`, `xbar_top/xbar_top.v` | the final report's `6_final.v`, written from the final database without physical-only cells |
| Scan chains | `<level>/<level>.scan.txt` (summary), `<level>/<level>.scan.json` (order by instance) | `scripts/scan_chains.py describe` on those netlists, against the stitching records and the mode SDC |
| SPEF at SS, TT and FF | `<level>/<level>_SS.spef`, `_TT.spef`, `_FF.spef` | extracted by the hand-off itself: `scripts/handoff_spef.tcl` (OpenROAD `extract_parasitics` with the platform's `rcx_patterns.rules`) on the level's final database |
| SDC by mode | `<level>/<level>.func.sdc`, `<level>/<level>.shift.sdc` | `constraints/`, copied |
| Tile SDC as the top sees it | `xbar_tile/xbar_tile.models.func.sdc` | `make tile`: the func SDC without its drivers, which the Liberty models were written with |
| IR drop at the peak workload | `<level>/ir/VDD.report.txt`, `VSS.report.txt`, `*.voltage.csv`; `ir_drop.txt` | `make signoff`'s runs (`build/signoff/<level>/ir`), copied; `scripts/ir_sum.py --table` adds each tile's drop to the top's at its pins, per rail, at the workload's power and at 1.25 times it, against 3% |
| Activity of the IR reports | `<level>/ir/activity.tcl` | the same runs (`test=workload`), copied |

The SPEF files are extracted by the hand-off rather than copied from the sign-off runs, so
`make handoff` needs no sign-off run for them. The platform's rules file holds one model, so the
three corners' files are alike, as they are in the sign-off runs. The IR reports and activity
can only come from those runs: run `make signoff` first, and the hand-off fails when a run read
another database or GDS than the build now holds.

Notes for integration, from the hand-off of the tile of run 15-6 and the top of run 16-4 with
their sign-off runs 16-6 and 16-7 (34 views, 819 MB, 85 s):
- The top's GDS holds the shapes of 178 of the tile's 179 library cells (standard cells and
  vias) twice, because its GDS stage adds the tile's copy of each cell to its own. The
  duplicates are identical, and the tile cell's own shapes and placements match the tile's GDS.
- The IR runs count each SRAM at its Liberty power plus the 2 mW of `power.macro_mw`
  (4.55 mW at the workload), above the specification's 2 mW, so the top's drops are on the
  high side. The worst tile rail was 0.624% at the power of the whole workload run, 0.780% at
  1.25 times it; those runs took power over the whole run, not its full-load window, so the
  figures understate the peak.
- The SDC files read `at_mean_arrival` from `/opt/signoff/sdc.tcl`, which a reader of the
  constraints needs as well.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `xbar_pkg.sv` holds `QUEUE_DEPTH` and the shared constants |
| `tb/` | the self-checking top-level testbench, the SRAM simulation model and the bound interface assertions (`tb/sva/`) |
| `model/` | the reference model of stamping and departure order |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI, the floorplan check and the project's own sign-off scripts (scan shift, four-state reset, flat timing, port skew, SLVT share, utilization, IR sum), the flat reports by interface, of the tile's hold budgets and of clock arrivals, and the generator of the top's wire capacitance per layer (`fit_layer_rc.py`) |
| `runs/` | the table of runs, run records and layout pictures |
| `doc/` | specification, interface, design review and integration notes |
| `tests/cases/` | inputs that the project's own checks are seen to fail on, and the patches that sign-off's faults check plants |
