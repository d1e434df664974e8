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
<img src="runs/xbar_top_place.png" alt="placed xbar_top" height="260">

The routed tile (left, 49.3 x 183.1 um, run 07-2) and the placed top (right, 477.5 x 247.3 um:
the eight tiles in one row, the SRAM columns at both ends, placement density in the bands around
them, run 05).

## Status

The design is **not signed off**. The tile is routed to GDS with its scan chain, clock tree,
abstract and timing views at three corners, and its first whole `signoff run` (run 08) gives
SIGNOFF FAIL: 22 checks pass (DRC, LVS, equivalence, crossings, routing, the grid, IR drop,
power, coverage, mutants, bench among them), and setup (-92.8 ps at SS), hold (-4.6 ps at FF),
clock slew, data slew and the gate-level simulation of the synthesized netlist fail. The top is
placed (run 05); its flow from placement to GDS, with scan chains threaded through the tiles,
is written but has been tried only through placement on a scratch build (run 10-1), so every
routed check of the top is open. `signoff/pending` lists every known miss with its figure.

Closed so far:
- RTL of both levels, specification, interface and review table, reference model, testbench
  and bound assertions. `signoff run --only lock,design,bench,mutants,coverage` passes at both
  levels, with 99.3% of lines and 99.1% of branches covered at the top.
- The floorplans, pins, power grids and placement of both levels, held to their targets by
  `scripts/check_floorplan.tcl` (which also finds no path from an input port to an output
  port, review case R7).
- The tile's scan chain (8,875 flops), shifted through in `scripts/scan_shift.sh xbar_tile`.
- The four-state reset simulation (`scripts/four_state_reset.sh`, Icarus), in CI with its
  self-test.

Open:
- Tile timing after routing (setup, hold, slew) needs a post-route ECO stage.
- The tile's gate-level simulation fails the credit assertion `CR_ORPHAN`, cause not found.
- The bench's `test=reset_init` (a configuration reset during a running initialization) fails
  on the RTL and is not yet in the run list.
- The top's clock tree, routing, GDS and whole sign-off run; flat timing, port skew and the IR
  sum need the routed top (`make signoff` runs them).
- RTL freeze is not declared.

## Targets and measured results

| target | limit | measured | commit, run |
|---|---|---|---|
| Ingress throughput, workload | 100% of line rate | 100% | 269b6cb, `signoff --only bench` (`bench_ingress_rate_pct`) |
| Egress throughput, workload | 100% of line rate | 100% | 269b6cb, same run (`bench_egress_rate_pct`) |
| One input to one output (R1) | 100% | 100% (single stream and permutation) | 269b6cb, same run |
| Tile latency, first beat (R15) | at most 9 cycles | 7 at all four phases (13 from ingress) | 269b6cb, same run |
| Mutants caught, all modules | at least 85% | top 86.7%, tile 100% | 269b6cb, `signoff --only mutants` at both levels |
| Mutants caught, control logic | at least 70% | top 90%, tile 90% | 269b6cb, same runs |
| Tile cells | about 25,000 | 22,558 at synthesis, 23,472 placed | runs 02 and 03 |
| Top's own cells | about 17,000 (ceiling 34,000) | 39,095 at synthesis | run 05 |
| Tile outline | 3.75:1 at 54% | 3.75:1, 53.9% at floorplan, 54.9% placed | 1ad163c, run 03 |
| Tile pitch and channels | 50 um, channels at most 12 um | 50 um (within one site), channels 0.67 um | f49cb75, run 04 |
| Setup at SS, tile placed | WNS no worse than -55 ps | +151.5 ps, TNS 0 | 1ad163c, run 03 |
| Setup at SS, top placed | WNS no worse than -55 ps | +140.4 ps (`clk`), +467.7 ps (`cfg_clk`) | 269b6cb, run 05 |
| SLVT share | at most 25% of cells | tile 13.8%, top 6.0% (placed) | runs 03 and 04 |
| Routing layers | tile M1 to M6, top signals to M7 | set in the flows, held by the floorplan check | 1ad163c |
| Tile setup at SS, routed | WNS not negative | -92.8 ps, 158 endpoints | 6cedf89, run 08 (`signoff run`) |
| Tile hold at FF, routed, both modes | WNS not negative | -4.6 ps, 5 endpoints | 6cedf89, run 08 |
| Tile clock slew at TT | at most 60 ps | 77.9 ps at 3 pins | 6cedf89, run 08 |
| Tile DRC, LVS, IR drop | clean, within limits | pass | 6cedf89, run 08 |
| Tile scan chain | every flop on a chain | 1 chain of 8,875 flops, shift passes | 6cedf89, `scripts/scan_shift.sh xbar_tile` |
| SLVT share, tile routed | at most 25% | 4.7% | 6cedf89, run 07-2 |
| Top timing, IR, DRC, LVS after routing | as the tile | not yet run | |
| Coverage | 90% of lines and branches | top 99.3% lines, 99.1% branches; tile pass | 68a2aa9, `signoff --only coverage` |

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
| `make tile` | the tile from RTL to GDS, its abstract and its timing views at three corners |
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
