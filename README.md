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

The routed tile after its seven post-route stages (left, 49.3 x 183.1 um, run 22-2, the layout signed off in run 22-3) and the routed
top (right, 477.5 x 247.3 um: the eight tiles in one row, the SRAM columns at both ends, the
row buses in the bands above and below, the clock trunks' nets highlighted in green, run 19-4).

## Status

The design is **not signed off**: the tile is, the top is not. RTL freeze is declared below.

- The tile. `make tile` now builds it through seven post-route stages, the last three new to
  its chain: the rail stage that moves the free-running clock trees' trunk buffers onto the
  M5 strap pairs (variant `eco_rail`), a hold repair on its extraction (`eco_final`), and a
  closing stage of threshold-voltage swaps and net splits for port skew and slew (`eco_close`,
  `flow/scripts/tile_eco_close.tcl`). Its whole `signoff run` on that layout ended `SIGNOFF
  PASS xbar_tile: 27 passed` (run 22-3, runs/22_tile_close.rst): setup +3.7 ps at SS, hold +5.8
  ps at FF (output hold +2.0 ps), IR 0.395% against 0.4%, port skew 52.4 ps against 55.6, clock
  slew 56.6 ps at TT, worst data slew 304.9 ps, power 7.27 mW; its figures are in
  `runs/signoff.csv`, and again on the main build folder (run 22-5, the same figures). The
  margins are thin. The layout was built in a copy of the build folder and adopted into the
  main one with stamps made by hand (the record says how); a clean
  checkout builds every stage again, about 9 to 10 hours on 8 threads.
- The top. Its last routed layout (run 21-4) stands on the tile of run 20-8, and its
  post-route slew stage was stopped in its second pass (11,080 violations after the first),
  since the top must be built again on the signed-off tile's views. That build (run 22-4, in a
  copy of the top's build folder) reached the tree stage with a new step that moves a leaf
  net's sinks farther than 30 um from its buffer to a sibling buffer: clock slew 43.4 ps at SS
  against 66.6 ps on run 20-10, setup 0.0 ps at SS and hold +9.9 ps at FF. Its global route
  read setup -1.7 ps at SS, hold -13.9 ps at FF and 12 pins over 320 ps (run 20-10 on the old
  tile: 0.0 ps, +0.4 ps and one pin): the hold misses run from input ports into ingress
  registers of `g_shaper[7]` and `g_shaper[0]` clocked 74 ps after the ports' reference
  register: the trunk's taps spread by 58 ps at SS at the tree stage (42 ps on run 20-10), with
  the far-sink step as without it (run 22-6): the first pad stages of the east taps stand
  beside the trunk on this placement, so its east nets are shorter and 20 to 37 ps faster at
  SS, and the balance, in whole pad stages of about 14 ps, left the east taps early. It is not
  routed. The top's last whole sign-off run
  is run 19-5 (below).
- `make signoff` from a clean checkout: the tile (9 to 10 hours) and the top (about 8 hours)
  in sequence exceed one session, so that run, and the release, need a build that continues
  across sessions.

The top is now built with its designed clock structure (doc/spec.rst, "Clock structure";
runs/17_top_clock_structure.rst): `clk` and `cfg_clk` enter side by side at the middle of the
south edge, trunks of buffers every 60 um run along the bands and strips with no net over a
tile, each region of registers hangs on a tap, the tree builder makes only the leaf trees below
the taps, and pad stages of buffer and wire balance the taps at SS and FF. The global-route
stage's repair session routes every net before it repairs (runs 18-1 to 18-6,
runs/18_top_route.rst), and on that route the detailed router converged: 29,216 violations
after the first pass, then 5,317, 3,921, 183, 11, 7, 7 and 0 after eight passes, in 3 h 57 min
on 12 threads (run 19-1, runs/19_top_route.rst). On the extraction the route stage read setup
-42.1 ps at SS and hold -9.1 ps at FF. A new post-route stage (variant `eco`,
`flow/scripts/top_eco_vt.tcl`) changes only threshold-voltage flavours, which share footprint
and pins, so nothing is placed or routed again: 95 faster and 8 slower cells took setup at SS to
0.0 ps and hold at FF to -1.6 ps (run 19-4).

The top's whole `signoff run` on that layout (run 19-5, commit 9171dd3) passed DRC, LVS, IR drop
(1.33% VDD, 1.76% VSS against 2.0%), equivalence, gate-level simulation, routing, power and the
other routed checks, and port skew now passes. It stays open on:
- slack: hold -1.6 ps at FF at three endpoints in `func` (`u_reset.cfg_core_rst_n` to
  `u_cfg.send_step[2]`, and `eg_ready[3]`, `eg_ready[4]` into their tiles at -0.5 and -0.3 ps)
  and four in `shift`; setup is met at every corner in both modes (run 16-7: setup -191.1 ps,
  hold -130.5 ps);
- clocks: clock-pin slew 60.9 ps at TT at 8 of 9,549 pins, against 60 (run 16-7: port skew 115.0
  ps and slew 87.4 ps);
- electrical: 69 data pins over 0.32 ns at SS (547 in run 16-7); the worst, 0.626 ns, are on
  nets from the configuration block at the south band to the north band that cross the tile row
  unbuffered over about 190 um;
- record, which only a passing run writes.

The run ended `SIGNOFF OPEN xbar_top (not signed off): 26 passed; open: slack, clocks,
electrical, record`.

The scan chains of that top shift through with the lockup latches in (`scripts/scan_shift.sh
xbar_top`: eight chains of 10,065 and 10,066 flops, 16 lockup latches at the tiles' scan ports).
On its layout and the signed-off tile's, the project's flat checks read: port skew across the
levels 60.6 ps at SS (9 of 8,074 registers over 55.6 ps) and 42.4 ps at FF, against 129.5 and
116.8 ps in run 16-8; flat setup -295.0 ps at SS on the row buses; flat hold -10.2 ps at FF in
`func` and -10.8 ps in `shift`, every miss from an `eg_ready` input into its tile's egress
registers.

The row buses' flat setup miss runs through the hold cell that the tile's hold repair put
behind each row pin for its 0 ps minimum input delay: at the far tile copies that cell takes
about 860 ps at SS (runs/17_top_clock_structure.rst). `scripts/flat_check.sh budgets` derives
the tile's minimum port delays from the flat arrivals (doc/spec.rst, "Minimum delays at the tile
boundary"). The tile's constraints now carry them, with the row buses at 60 ps, so that the top
pads its short row-bus paths instead, and its floorplan places the top-driven pins at the west
end of the south edge, where the post-route move put them.

Probes of run 19's routed top found two causes behind its electrical misses that sign-off did
not show in full (runs/20_top_crossings.rst; review cases R20 and R21):
- The tile's timing views carry no transition limit on their pins and the top's constraints set
  none, so no repair repeated the row buses: one buffer drove a row-bus wire to seven tiles over
  380 um, 1.74 ns at the farthest tile pin at SS. With a limit on every pin, 2,354 pins of that
  layout are over 320 ps, against the 76 that the cells' own limits flag (run 20-3). The top's
  constraints now set `set_max_transition 320` on the design, so run 19-5's electrical figure
  undercounts, and a sign-off run of that layout with today's constraints would fail electrical
  on those pins.
- Every net that crossed the tile row (13 on run 19-1) came from cells that global placement left
  over the row or put in the band opposite their loads, or from scan links into the tiles' south
  edge; they ran 190 um through the gaps between tiles with no buffer. A new step after global
  placement (`flow/scripts/top_crossings.tcl`) moves such cells round the row and puts a buffer
  at each corner of the row on every net that still joins the bands, and each stage gate fails on
  any net across the row.

On a scratch build from run 19's global placement and the signed-off tile's views (run 20-2),
those steps and the limit left no net across the row, setup at placement as before (-2.6 ps), and
at global route after the repair setup 0.0 ps at SS, hold -5.7 ps at FF and one pin over 320 ps
with the limit on every pin (run 18-6 without them: 91 pins over the cells' limits alone). A
post-route stage with cells (`flow/scripts/top_eco_slew.tcl`) repairs clock-pin slew, data
slew and the hold left, and routes again what it changed. It is not in the flow yet: on run
19-4 (run 20-4) it moved the far sinks of the two leaf nets with slow clock pins to sibling
buffers and repaired hold to +2.0 ps at FF with 16 cells, estimated before routing, but its
incremental route stopped on pins with no access point (DRT-1231); freeing the nets round
each such pin got it past them, and it was stopped in its first pass after 31 minutes.

The tile is built again in the main build folder on its budgets (run 20-1, commit 54e74d0): 0
router violations after nine passes in 1 h 37 min on 8 threads, setup -61.9 ps at SS and hold
-3.2 ps at FF on the extraction. Its first post-route stage read +13.3 ps at SS before it routed
its 309 changed nets and -127.1 ps after, in the egress entries (run 20-5,
runs/20_top_crossings.rst), and its
threshold-voltage stage, which crashed on that layout until it read its paths before swapping,
took it to +6.3 ps at SS with hold +3.1 ps at FF by 20 swaps (run 20-6). Its hold and slew
stages followed (runs 20-7 and 20-8): the final variant reads setup +5.3 ps at SS, clock slew
56.2 ps at TT, 0 router markers, and hold -3.0 ps at FF at one scan link between two queues
whose clocks the slew stage moved 51 ps apart. Its whole sign-off run (run 20-9) ended
`SIGNOFF FAIL xbar_tile (not signed off): 25 passed; failed: ir, slack`: that hold miss, -3.0
ps at FF in both modes, and a static drop of 0.413% on VSS against 0.4% at a clock-tree load
cell (run 15-6: 0.377%); electrical, clocks, DRC, LVS, equivalence and gate-level simulation
pass. Both are pending rows (`xbar_tile:slack`, `xbar_tile:ir`). The top's figures above stand
on the tile of run 15-6.

The IR miss is local to the tile's grid (runs/21_tile_final.rst, review case R22): its M5 straps
stand in pairs 5.4 um apart with 18 nm rails between them, and the free-running clock trees'
buffers, 15 to 36 uW each against under 1 uW for most cells, drop with their distance from the
nearest pair; the worst node was a 35 uW trunk buffer 2.4 um from its pair. Two post-route
stages tried the cure on a copy of the tile (`make tile-rail`, `make tile-last`; runs 21-1 and
21-2): the first moved 28 trunk buffers onto strap pairs (up to 10.75 um) and routed 194 nets
again in 2 h 11 min, the second repaired on its extraction the hold that the moves shifted
(-9.8 to +2.6 ps at FF, 163 cells, 1 h 43 min). Their sign-off run (run 21-3) read IR 0.395%
and hold +1.9 ps at FF, within both limits, but port skew 57.8 ps at SS against 55.6 and nine
pins over 320 ps at SS behind the new delay cells, both of which passed before: `SIGNOFF FAIL
xbar_tile (not signed off): 23 passed; failed: ir, slack, clocks, electrical` (ir and slack
only for their now unused pending rows). They stayed out of `make tile` until the closing
stage of run 22-2 mended both (run 22-3, above); the rule would cost less in the tile's tree
stage.

The top was detail-routed on the tile of run 20-8 (run 21-4, from run 20-10's global route): 0
violations after ten passes, 6 h 16 min with extraction on 10 threads beside the tile's stages.
On its extraction setup reads -22.5 ps at SS and hold -9.9 ps at FF (run 19-1: -42.1 and -9.1
ps), with 11 clock pins over 58 ps, all far sinks of two g_shaper[5] leaf nets whose buffer sits
70 um from them, and 112 pins over 300 ps. Its post-route stages are now the slew and hold stage
with cells (`flow/scripts/top_eco_slew.tcl`, variant `eco_slew`), then the threshold-voltage
stage on that stage's extraction (variant `eco`). On run 21-4 the slew stage's incremental route
read 11,080 violations after its first pass and was stopped in its second (run 21-5); the tree
stage's far-sink step now removes the cause of its clock moves before routing.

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
  through the tiles with 16 lockup latches), shifted through in `scripts/scan_shift.sh` (the top
  on run 19-4's layout).
- The four-state reset simulation (`scripts/four_state_reset.sh`, Icarus), in CI with its
  self-test.
- The tile built on its budgets: SIGNOFF PASS with 27 checks passed (run 22-3), IR drop within
  the tile's 0.4% (review case R22), its pending rows removed.

Open:
- The top's last misses (pending rows `xbar_top:slack`, `xbar_top:clocks`,
  `xbar_top:electrical`, run 19-5): hold -1.6 ps at FF at three endpoints, clock-pin slew 60.9
  ps at TT at 8 pins, data pins over the slew limit on nets that crossed the tile row, and the
  tile pins that no limit covered (R20). The region change of the repair session, the crossing
  step and the limit at the tile pins are in the flow and judged at global route on scratch
  (run 20-2); no top has been routed with them yet.
- The top built again on the signed-off tile, padding its short row-bus paths (review cases
  R16 and C1), then routed, through its post-route stages and signed off: at global route
  (run 22-4) hold at FF is -13.9 ps on input ports into late-clocked ingress registers. On the tile of run 20-8 the top reached global route with
  no overflow, setup 0.0 ps at SS and FF, hold +0.4 ps at FF, no net across the row and one pin
  over 320 ps (run 20-10), and its routed extraction read setup -22.5 ps at SS, hold -9.9 ps at
  FF and 112 pins over 300 ps (run 21-4): the fall from the global route's estimate to the
  extraction, about 10 ps of hold at FF and 20 ps of setup at SS, is not yet explained.
- Flat timing of the whole hierarchy and port skew across the levels (run 19-5's layout, above).
- The post-route slew and hold stage with cells, now the top's first post-route stage, has not
  yet finished an incremental route on a routed top: on run 19-4 the router stopped on pins
  with no access point (DRT-1231); the stage frees the nets round such a pin and routes again,
  which got past both such pins, and that attempt was stopped in its first pass (30%, 4,896
  violations, 31 minutes on 6 threads; run 20-4).
- `make signoff` from a clean checkout on the current flow, and the record of the top's run.
  Such a run builds the tile (9 to 10 hours with its seven post-route stages on 8 threads) and
  the top (about 8 hours) before it signs off, more than one session holds.
- The other open cases of the clock structure's review (C3 to C9, C11): among them the taps on
  the routed extraction (C6).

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
| Top's own cells | about 39,400 (ceiling 79,000; the plan's 17,000 corrected at trial synthesis) | 39,389 at synthesis, 54,232 routed | 05b0eca, run 10-3; a5133ff, run 16-4 |
| Outlines (goals) | tile at most 9,030 um2, top at most 121,000 um2 | tile 9,025.2 um2, top 118,101.7 um2 | 1ad163c, run 03; f49cb75, run 04 |
| Tile outline | 3.75:1 at 54% | 3.75:1, 53.9% at floorplan, 54.9% placed | 1ad163c, run 03 |
| Tile pitch and channels | 50 um, channels at most 12 um | 50 um (within one site), channels 0.67 um | f49cb75, run 04 |
| Setup at SS, tile placed | WNS no worse than -55 ps | +151.5 ps, TNS 0 | 1ad163c, run 03 |
| Setup at SS, top placed | WNS no worse than -55 ps | +140.4 ps (`clk`), +467.7 ps (`cfg_clk`) | 269b6cb, run 05 |
| SLVT share | at most 25% of cells | tile 13.8%, top 6.0% (placed) | runs 03 and 04 |
| Routing layers | tile M1 to M6, top signals to M7 | set in the flows, held by the floorplan check | 1ad163c |
| Tile setup at SS, routed | WNS not negative | +3.7 ps (sign-off, `eco_close`); +8.5 ps on the tile of run 15-6; -92.8 ps before the post-route change (run 08) | 0210f7e's flow, run 22-3 (`signoff run`, again as run 22-5); 550e0fc, run 15-6 |
| Tile hold, routed, both modes | WNS not negative | +5.8 ps at FF, output hold +2.0 ps at FF (sign-off, `eco_close`); the tile of run 20-8: -3.0 ps at FF at one endpoint | 0210f7e, run 22-3; 5aeaaf4, run 20-9 |
| Tile clock slew at TT | at most 60 ps | 56.6 ps, 0 of 8,875 pins over | 0210f7e, run 22-3 |
| Tile data slew, Liberty limit | at most 0.32 ns | no pin over, worst 0.305 ns at SS (run 22-1 before the net splits: 2 pins over, 0.331 ns) | 0210f7e, run 22-3 |
| Tile port skew at SS | at most 55.6 ps | 52.4 ps (run 21-3 before the closing stage: 57.8 ps) | 0210f7e, run 22-3 |
| Tile DRC, LVS, IR drop | clean; IR at most 0.4% | 0 DRC, LVS pass, IR 0.395% (VDD), 0.349% (VSS); the tile of run 20-8: IR 0.413% (VSS, missed) | 0210f7e, run 22-3; 5aeaaf4, run 20-9 |
| Tile gate-level simulation | every bench run passes | pass (synthesized and final netlists, 20 runs) | 0210f7e, run 22-3 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, figures in `runs/signoff.csv`; earlier: the tile of run 15-6 passed (run 15-6, and in `make signoff`, run 16-6); the tile built on its budgets failed ir and slack (run 20-9), with the rail and last stages clocks and electrical (run 21-3), with the closing stage's first version electrical alone (run 22-1) | 0210f7e, run 22-3 on the layout of run 22-2, adopted as `eco_close`, and run 22-5 on it |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed (DRC, LVS, IR, port skew among them); open slack (hold -1.6 ps at FF), clocks (slew 60.9 ps at TT), electrical (69 data slew pins), record; run 16-7 on the stock tree: SIGNOFF FAIL, 25 passed | 9171dd3, run 19-5 on run 19-4; 05ebdb5, run 16-7 |
| Tile scan chain | every flop on a chain | 1 chain of 8,875 flops, shift passes (SCAN SHIFT PASS, none inverting) | d0f9900, `scripts/scan_shift.sh xbar_tile` on `eco_close` (the layout of runs 22-3 and 22-5); 05ebdb5, run 16-8 on `eco_slew` |
| SLVT share, tile routed | at most 25% | 4.9% | 2fff826, run 09-3 |
| Top global route | no overflow | 0 (and 0 with the clock trunks) | a5133ff, run 16-3; 2aa9815, run 18-5 |
| Top setup and hold, routed | WNS not negative | setup met at SS, TT and FF in both modes; hold -1.6 ps at FF (3 endpoints in `func`, 4 in `shift`, missed); route stage before the threshold-voltage repair: setup -42.1 ps at SS, hold -9.1 ps at FF (run 19-1); run 16-7 on the stock tree: setup -191.1 ps, hold -130.5 ps | 9171dd3, run 19-5 (`signoff run`) on run 19-4 |
| Top port skew | at most 55.6 ps | passes at SS, TT and FF (run 16-7: 66.1, 96.6 and 115.0 ps) | 9171dd3, run 19-5 |
| Top clock slew at TT | at most 60 ps | 60.9 ps at 8 of 9,549 clock pins (missed; run 16-7: 87.4 ps) | 9171dd3, run 19-5 |
| Top data slew, Liberty limit | at most 0.32 ns | 69 pins over at SS, 51 at TT, 57 at FF, worst 0.626 ns (missed; run 16-7: 547 at SS); the tiles' pins were not limited: with 320 ps on every pin, 2,354 over, worst 1.74 ns (run 20-3) | 9171dd3, run 19-5; 54e74d0, run 20-3 (probe of run 19-4) |
| Top DRC, LVS, IR drop, gate-level simulation | pass; IR at most 2.0% | DRC, LVS, gate-level simulation pass; IR 1.76% (VSS), 1.33% (VDD) | 9171dd3, run 19-5 |
| Flat timing, whole hierarchy | WNS not negative | setup -295.0 ps at SS through the tile's row-pin hold cells, hold -10.2 ps at FF in `func` and -10.8 ps in `shift`, all from `eg_ready` into the tiles' egress registers (missed; run 16-8: setup -267.2 ps, hold -130.5 ps) | 6e46c59, `scripts/flat_check.sh flat_timing` on run 19-5 with the tile's run 16-6 |
| Port skew across the levels | at most 55.6 ps | 60.6 ps at SS (9 of 8,074 registers over, missed), 42.4 ps at FF (run 16-8: 129.5 and 116.8 ps) | same, `scripts/flat_check.sh port_skew` |
| IR drop, tile and top added | at most 3% at 1.25 x peak | 0.780% (0.624% at the workload's power, u_tile0 VSS) | same, `scripts/ir_sum.py` |
| Top scan chains | every flop on a chain | 8 chains of 10,065 to 10,066 flops through the tiles, 80,527 in all, 16 lockup latches at the tiles' scan ports, shift passes | 6e46c59, `scripts/scan_shift.sh xbar_top` on run 19-4 |
| SLVT share, routed | at most 25% | tile 4.8%, top 6.9%, whole 5.2% | 05ebdb5, `scripts/slvt_share.py` in run 16-8 |
| Top after the tree, placement parasitics | as the tile | setup 0.0 ps at SS, hold +10.0 ps at FF, mean latency 644.8 ps (`clk`) and 651.1 ps (`cfg_clk`) at SS, clock slew 54.2 ps at SS, trunk on double spacing; 596.2 ps and 61.2 ps with the double-width trunk (run 16-2 with the stock tree: -11.1 ps, -6.6 ps, 892.3 ps) | 3fea5ee, run 17-14; 8dfff8d, run 17-7 |
| Top at global route | setup and hold not negative | on the tile built on its budgets, with the crossing step and the limit at the tile pins: setup 0.0 ps at SS and FF, hold +0.4 ps at FF, no overflow, no net across the row, 1 pin over 320 ps; on the signed-off tile's views: hold -5.7 ps at FF (scratch run 20-2); run 18-6: hold -0.8 ps at FF | 5aeaaf4, run 20-10; 54e74d0, scratch run 20-2; scratch run 18-6 with the repair script of e220438 |
| Top port registers at global route | within 55.6 ps of the mean | 52.7 ps at SS, 44.8 ps at TT, 40.6 ps at FF (run 18-5: 51.3, 43.5 and 39.3 ps; run 16-3: 66.9 and 76.0 ps) | run 18-6; 2aa9815, run 18-5 |
| Top detailed route with the clock trunks | no violation | 0 after eight passes (29,216 after the first), 3 h 57 min on 12 threads; on the tile built on its budgets with the crossing step: 0 after ten passes, 6 h 16 min on 10 threads beside other runs, setup -22.5 ps at SS and hold -9.9 ps at FF before the post-route stages; run 18-5 on the full route after the repair: 82 after five passes, unfinished | 50cf531, run 19-1; 5f89f33, run 21-4; 2aa9815, run 18-5 |
| Flat hold between the levels at FF, global route | not negative | +29 to +78 ps on every interface but egress, -8.3 ps there (first pass, routed: -38.0 ps on egress) | ef2dfc7, run 17-13 (estimated parasitics) |
| Port skew across the levels, global route | at most 55.6 ps | 50.9 ps at SS, tile means -20.1 to +3.1 ps from the top's (first pass, routed: 129.5 ps) | ef2dfc7, run 17-13 (estimated parasitics) |
| Clock trunks: taps at global route | one latency for every tap | 597.5 to 623.2 ps at SS, 366.3 to 394.6 ps at FF over 41 taps; `cfg_clk` mean within 3.5 ps of `clk`'s | 9e8a535, run 17-11 |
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
| `make signoff` | both levels to GDS, a whole `signoff run` of each (the tile first, since the top's run reads its verdict), then the project's own checks (SLVT share, utilization, flat timing, port skew, IR sum, four-state reset, scan shift) and the reports of flat timing by interface and of the tile's hold budgets; after the builds, up to five steps run side by side where their inputs allow (`SIGNOFF_JOBS` threads for each level's run, half as many for each flat check) |
| `scripts/flat_check.sh interfaces` | flat timing at SS and FF in both modes by interface between the top and the tiles (row buses, credits, egress, register chain, time base and reset, scan, and the paths inside each level), each interface's register clock arrivals, and the transfers between `clk` and `cfg_clk`; a report in `build/flat/interfaces/<mode>/<corner>/interfaces.txt`, failing only when it cannot make its tables |
| `scripts/flat_check.sh budgets` | the arrivals at the tile's pins at SS and FF in both modes, by interface and direction, against the mean clock arrival at the registers that receive them, and the minimum input or output delay that the tile's constraints could carry from them (doc/spec.rst, "Minimum delays at the tile boundary"); a table in `build/flat/budgets/budgets.txt`, failing only when it cannot make it |
| `scripts/flat_check.sh arrivals PIN...` | the clock arrival at SS and FF in `func` at the pins that the patterns (or `@file` lists of them) name, such as `'u_tile*/clk'` and clock buffer outputs, on the routed extraction of both levels, into `build/flat/arrivals/arrivals.txt` |
| `make tile` | the tile from RTL to GDS, its seven post-route stages (`tile-eco`, `tile-vt`, `tile-hold`, `tile-slew`, `tile-rail`, `tile-last`, `tile-close`), its abstract and its timing views at three corners from the last (variant `eco_close`) |
| `make xbar_top-route` | the top through the tree, routing and extraction, its post-route slew and hold stage with cells (variant `eco_slew`, `flow/scripts/top_eco_slew.tcl`), its threshold-voltage repair (variant `eco`, `flow/scripts/top_eco_vt.tcl`) and GDS, with the tile's views |
| `make xbar_top-place` | the top through placement, with the tile's views |
| `make all` | both levels |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (`HANDOFF_DIR`), after both levels' builds; `make handoff-self-test` shows it failing on a missing or empty view |

Every flow stage gates its own result and reruns only when the content of its inputs changes.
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
  high side. The worst tile rail is 0.624% at the workload's power, 0.780% at 1.25 times it.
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
| `scripts/` | CI, the floorplan check and the project's own sign-off scripts (scan shift, four-state reset, flat timing, port skew, SLVT share, utilization, IR sum) and the flat reports by interface, of the tile's hold budgets and of clock arrivals |
| `runs/` | the table of runs, run records and layout pictures |
| `doc/` | specification, interface, design review and integration notes |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
