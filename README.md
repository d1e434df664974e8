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
[doc/interface.rst](doc/interface.rst), and the review cases with their tests are in
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/xbar_tile_route.png" alt="routed xbar_tile" height="260">
<img src="runs/xbar_top_route.png" alt="routed xbar_top" height="260">

The routed tile after its post-route stages (left, 49.3 x 183.1 um, run 12-2) and the routed
top (right, 477.5 x 247.3 um: the eight tiles in one row, the SRAM columns at both ends, the
row buses in the bands above and below, run 12-4).

## Status

The design is **not signed off**. RTL freeze is declared below.

The tile is routed to GDS and changed after routing by four scripted stages (runs 09 and 12):
a sizing and threshold-voltage change, a threshold-voltage pass, the move of its top-driven pins
to the south edge, and a hold repair. Its whole `signoff run` on that layout (run 13-1: SIGNOFF
OPEN, 24 checks passed) passes every setup and hold item (+10.9 ps setup at SS, +5.5 ps hold at
FF), DRC, LVS, IR drop, equivalence and the gate-level simulation, and misses the clock-pin slew
at TT (78.8 ps against 60 at three pins) and the Liberty data slew (81 pins), so the tile is not
signed off either.

The top is routed to GDS (run 12-4) and has its first whole `signoff run` (run 13-2: SIGNOFF FAIL,
where every failed check failed only on a stale pending row, since rewritten). Moving the
tile's top-driven pins from its west edge to its south edge cleared the global route (4,152
overflows in run 10-3, none now); detailed routing ended with no violation. In run 13-2 the
routed checks that had never run (antenna, grid, crossings, power, gate-level simulation,
routing, LVS, DRC, IR drop, parasitics, corners) pass, and the top misses timing (setup -398.1
ps at SS, hold -114.1 ps at FF), port skew (211.7 ps), clock-pin slew and data slew (654 pins).
On that layout, structure and equivalence now pass with the `[[allow]]` entries for the lockup
latches and unread inputs and the tiles' `scan_in` held in the comparison (`signoff run --only
structure` and `--only equiv`, runs/14_top_tree.rst).

The clock tree of run 12-4 was the cause of most of the top's misses: its tree builder put the
tiles and the 80 clock gates on one macro tree, clustered within 366 um, and the register tree
waited for it (1.0 to 1.5 ns of latency). The tree stage is rebuilt (runs 14-1 to 14-8,
runs/14_top_tree.rst): the tiles come off the net before the tree builder, the clock gates are
clustered within 60 um, a hook balances the branches from the root down and from the leaves up
at FF (5% to 95% of the registers within 45 ps at FF), each tile gets a chain of its own from
the `clk` port aimed at the top's mean less the tile's insertion at both corners, and
`cfg_clk` is balanced over both corners. Delay buffers slow down more from FF to SS than the
tree does, so the chains miss by up to 47 ps at one corner. The global-route stage now routes
clock nets on M5 to M7 (its own repair stops on a legalization over the tiles, runs 14-8 and
14-9, and stays skipped). The rebuilt top was global-routed (run 14-10: no overflow, setup
-573.1 ps at SS, hold -87.3 ps at FF) and its detailed routing was stopped at the first pass,
so it has no routed layout or sign-off run yet; the top's last routed figures are those of run
12-4.

Closed so far:
- RTL of both levels, specification, interface and review table, reference model, testbench
  and bound assertions. `signoff run --only lock,design,bench,mutants,coverage` passes at both
  levels in CI, with 99.5% of lines and 99.3% of branches covered at the top.
- The configuration reset during an initialization (`test=reset_init`, in the run list since
  05b0eca): the shaper samples `defaults_pending` in the initialization's first cycle and keeps
  it set when a configuration reset begins during it, as the specification says. The bench
  sweeps the reset over the first cycles of an initialization.
- The floorplans, pins, power grids and placement of both levels, held to their targets by
  `scripts/check_floorplan.tcl` (which also finds no path from an input port to an output
  port, review case R7).
- The scan chains of both levels (the tile's 8,875 flops, the top's eight chains of 80,527 flops
  through the tiles), shifted through in `scripts/scan_shift.sh`.
- The four-state reset simulation (`scripts/four_state_reset.sh`, Icarus), in CI with its
  self-test.

Open:
- The tile: clock-pin slew at TT (three pins at the far end of one leaf net) and data slew (81
  pins); a post-route stage for both (`make tile-slew`, variant `eco_slew`,
  `flow/scripts/tile_eco_slew.tcl`) is built apart and is not the final variant: it touched
  1,303 nets, and detailed routing kept one violation from its 37th pass to its 43rd, when it
  was stopped (run 14-11). The top is built on `eco_hold`. Then the tile's first `--record`
  run.
- The top: routing and sign-off of the rebuilt tree; the tree stage's hold repair stops early
  (`RSZ-0064`) and puts HB4 delay cells on `cfg_clk` to `clk` paths that then miss setup at SS
  (-432.2 ps in run 14-7; -255.95 ps with HB1 and HB2 only, run 14-12); the tiles' chains and
  `cfg_clk` miss their targets by up to 47 ps at one corner; flat timing of the whole hierarchy and port skew across the levels on
  the rebuilt top (run 13-3 read hold -129.7 ps at FF and 217.5 ps on run 12-4).
- `make signoff` has not been run end to end.
- The top's own cells (51,336 after the tree in run 14-7) stay over the plan's ceiling of 34,000.

## RTL freeze

RTL freeze is declared at commit 05b0eca: the RTL in `rtl/` at that commit is the frozen RTL,
and any later change needs a reason from a report, a review case or a failing test.

| item | value |
|---|---|
| `QUEUE_DEPTH` | 3 (`rtl/xbar_pkg.sv`; runs/qd_choice.rst) |
| Tile cells | 22,178 at synthesis, 30,882 routed (run 09-2) |
| Top's own cells | 39,389 at synthesis, 42,078 placed (run 10-3) |
| Tile outline | die 49.302 x 183.060 um, core 48.222 x 180.900 um |
| Top outline | die 477.522 x 247.320 um, core 466.722 x 243.000 um (5.400, 2.160 to 472.122, 245.160) |

## Targets and measured results

| target | limit | measured | commit, run |
|---|---|---|---|
| Ingress throughput, workload | 100% of line rate | 100% | 269b6cb, `signoff --only bench` (`bench_ingress_rate_pct`) |
| Egress throughput, workload | 100% of line rate | 100% | 269b6cb, same run (`bench_egress_rate_pct`) |
| One input to one output (R1) | 100% | 100% (single stream and permutation) | 269b6cb, same run |
| Tile latency, first beat (R15) | at most 9 cycles | 7 at all four phases (13 from ingress) | 269b6cb, same run |
| Mutants caught, all modules | at least 85% | top 86.7% (26 of 30), tile 100% | 05b0eca, CI on a clean clone (`signoff --only mutants` at both levels) |
| Mutants caught, control logic | at least 70% | top 90%, tile 95% | 05b0eca, same runs |
| Tile cells | about 25,000 | 22,558 at synthesis, 23,472 placed | runs 02 and 03 |
| Top's own cells | about 17,000 (ceiling 34,000) | 39,389 at synthesis, over the ceiling | 05b0eca, run 10-3 |
| Tile outline | 3.75:1 at 54% | 3.75:1, 53.9% at floorplan, 54.9% placed | 1ad163c, run 03 |
| Tile pitch and channels | 50 um, channels at most 12 um | 50 um (within one site), channels 0.67 um | f49cb75, run 04 |
| Setup at SS, tile placed | WNS no worse than -55 ps | +151.5 ps, TNS 0 | 1ad163c, run 03 |
| Setup at SS, top placed | WNS no worse than -55 ps | +140.4 ps (`clk`), +467.7 ps (`cfg_clk`) | 269b6cb, run 05 |
| SLVT share | at most 25% of cells | tile 13.8%, top 6.0% (placed) | runs 03 and 04 |
| Routing layers | tile M1 to M6, top signals to M7 | set in the flows, held by the floorplan check | 1ad163c |
| Tile setup at SS, routed | WNS not negative | +10.9 ps (sign-off); -92.8 ps before the post-route change (run 08) | 02497e7, run 13-1 (`signoff run`) on run 12-2 |
| Tile hold, routed, both modes | WNS not negative | +13.4 ps at SS, +10.9 ps at TT, +5.5 ps at FF (sign-off); -7.1 ps at SS after the pin move (run 12-1) | 02497e7, run 13-1 |
| Tile clock slew at TT | at most 60 ps | 78.8 ps at 3 pins (missed) | 02497e7, run 13-1 |
| Tile data slew, Liberty limit | at most 0.32 ns | 81 pins over at SS, worst 0.493 ns (missed) | 02497e7, run 13-1 |
| Tile port skew at SS | at most 55.6 ps | 30.7 ps | 02497e7, run 13-1 |
| Tile DRC, LVS, IR drop | clean; IR at most 0.4% | 0 DRC, LVS pass, IR 0.38% | 02497e7, run 13-1 |
| Tile gate-level simulation | every bench run passes | pass (synthesized and final netlists) | 02497e7, run 13-1 |
| Tile scan chain | every flop on a chain | 1 chain of 8,875 flops, shift passes (SCAN SHIFT PASS, 10,923 cycles) | 02497e7, `scripts/scan_shift.sh xbar_tile` on run 12-2 |
| SLVT share, tile routed | at most 25% | 4.9% | 2fff826, run 09-3 |
| Top global route | no overflow | 0 (4,152 in run 10-3) | 02497e7, run 12-3; run 12-4 with the region's capacity raised |
| Top setup and hold, routed | WNS not negative | setup -398.1 ps at SS, hold -114.1 ps at FF (missed) | 1bef399, run 13-2 (`signoff run`) on run 12-4 |
| Top port skew at SS | at most 55.6 ps | 211.7 ps (missed) | 1bef399, run 13-2 |
| Top DRC, LVS, IR drop, gate-level simulation | pass; IR at most 2.0% | pass; IR 1.89% on VDD | 1bef399, run 13-2 |
| Flat timing, whole hierarchy | WNS not negative | setup -398.1 ps at SS, hold -129.7 ps at FF (missed) | 5bfd7c7 with the annotation count of the next commit, `scripts/flat_check.sh flat_timing` on runs 13-1 and 13-2 |
| Port skew across the levels | at most 55.6 ps | 217.5 ps (missed) | same, `scripts/flat_check.sh port_skew` |
| IR drop, tile and top added | at most 3% at 1.25 x peak | 0.778% (0.622% at the workload's power, u_tile0 VSS) | 1bef399, `scripts/ir_sum.py` on runs 13-1 and 13-2 |
| Top scan chains | every flop on a chain | 8 chains of 10,065 to 10,066 flops through the tiles, 80,527 in all, shift passes | 1bef399, `scripts/scan_shift.sh xbar_top` on run 12-4 |
| SLVT share, routed | at most 25% | tile 4.9%, top 6.0%, whole 5.1% | 1bef399, `scripts/slvt_share.py` on runs 13-1 and 13-2 |
| Top after the tree, placement parasitics | as the tile | setup -432.2 ps at SS, hold -7.7 ps at SS and -18.8 ps at FF, clock latency 882 ps at SS, 51,336 cells (run 12-4: -161.3, -26.5 at FF, 1,107, 57,042) | 341fe0d, run 14-7 |
| Top at global route | setup and hold not negative | setup -573.1 ps at SS, hold -87.3 ps at FF, no overflow (missed) | 341fe0d, run 14-10 |
| Coverage | 90% of lines and branches | top 99.5% lines, 99.3% branches; tile 99.6% lines, 100% branches | 05b0eca, CI on a clean clone |

Placement figures come from placement parasitics and ideal clocks, and every figure that rests
on the SRAM's typical-only timing view or on the tile's abstract is an estimate. The runs are
listed in [runs/runs.csv](runs/runs.csv), with records in `runs/*.rst`.

## Building

The project needs, on the machine: `signoff` (the sign-off command, /opt/signoff), OpenROAD
and OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow) with the ASAP7 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile through global placement with its stage gates, `signoff run --early` on the placed tile and on the top's netlist, the floorplan check and its deliberate failure, the four-state reset simulation and its self-test, and a parse of every document |
| `make signoff` | both levels to GDS, a whole `signoff run` of each, then the project's own checks (SLVT share, utilization, flat timing, port skew, IR sum, four-state reset, scan shift) |
| `make tile` | the tile from RTL to GDS, its post-route stages (`tile-eco`, `tile-vt`, `tile-pins`, `tile-hold`), its abstract and its timing views at three corners |
| `make xbar_top-route` | the top through the tree, routing, extraction and GDS (run 12-4) |
| `make xbar_top-place` | the top through placement, with the tile's views |
| `make all` | both levels |

Every flow stage gates its own result and reruns only when the content of its inputs changes.
Builds go under `build/`, which is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `xbar_pkg.sv` holds `QUEUE_DEPTH` and the shared constants |
| `tb/` | the self-checking top-level testbench, the SRAM simulation model and the bound interface assertions (`tb/sva/`) |
| `model/` | the reference model of stamping and departure order |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI, the floorplan check and the project's own sign-off scripts (scan shift, four-state reset, flat timing, port skew, SLVT share, utilization, IR sum) |
| `runs/` | the table of runs, run records and layout pictures |
| `doc/` | specification, interface and design review |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
