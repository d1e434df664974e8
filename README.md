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

<img src="runs/xbar_tile_place.png" alt="placed xbar_tile" height="260">
<img src="runs/xbar_top_place.png" alt="placed xbar_top" height="260">

The placed tile (left, 49.3 x 183.1 um) and the placed top (right, 477.5 x 247.3 um: the eight
tiles in one row, the SRAM columns at both ends, placement density in the bands around them).

## Status

The design is **not signed off**. Both levels are placed at full size (eight ports, eight tiles
of `QUEUE_DEPTH` 3, eight SRAMs) and meet setup at the slow corner after placement, with scan
flops, clock gates, 5% derates and 33 ps of uncertainty in. The testbench passes at the RTL with
every review case in it, the interface assertions are bound in and exercised in every run, and
the mutant bars hold at both levels. No level has been routed through the whole flow and no
whole `signoff run` has been made, so hold, the clock trees, IR drop, DRC, LVS and the timing
of the routed layout are open. Scan flops and clock gates are in, but the chains are not yet
stitched. `signoff/pending` lists every known miss.

Closed so far:
- RTL of both levels, specification, interface and review table, reference model, testbench
  and bound assertions (`signoff run --only lock,design,bench,mutants` passes at both levels).
- The tile's and the top's floorplans, pins, power grids and placement, held to their targets
  by `scripts/check_floorplan.tcl` (which also finds no path from an input port to an output
  port, review case R7).
- `signoff run --early` on the placed tile: SIGNOFF PARTIAL with every judged item passing.

Open: scan stitching, clock trees, routing, GDS, hand-off views, the whole sign-off runs, the
project's own scripts for flat timing, scan shift, four-state reset, IR sum and clock slew,
and coverage.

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
| Timing closed in both modes, hold at FF | slack not negative after routing | not yet run | |
| Static IR drop at 1.25 x peak | at most 3% (tile 0.4%, top 2.0% at workload power) | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |
| Coverage | 90% of lines and branches | not yet measured | |

Placement figures come from placement parasitics and ideal clocks, and every figure that rests
on the SRAM's typical-only timing view or on the tile's abstract is an estimate. The runs are
listed in [runs/runs.csv](runs/runs.csv), with records in `runs/*.rst`.

## Building

The project needs, on the machine: `signoff` (the sign-off command, /opt/signoff), OpenROAD
and OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow) with the ASAP7 platform,
Yosys with `read_slang`, Verilator 5, KLayout and Python 3. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants` at both levels, the tile through global placement with its stage gates, `signoff run --early` on the placed tile and on the top's netlist, the floorplan check and its deliberate failure, and a parse of every document |
| `make tile` | the tile from RTL to its placed abstract and timing views |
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
| `scripts/` | CI and the floorplan check |
| `runs/` | the table of runs, run records and layout pictures |
| `doc/` | specification, interface and design review |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
