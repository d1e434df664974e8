Nets round the tile row, transitions at the tile pins, the tile built again
===========================================================================

Runs 20-2 to 20-4 are scratch trials of the top's new steps on run 19's databases (the tile
of run 15-6), in a build folder of their own; run 20-1 is the tile built again in the main
build folder at commit 54e74d0 (the flow of commit 0a11769 on 8 threads), and run 20-5 its
first post-route stage.

Probes of the routed top of run 19 (runs 19-1 and 19-4)
-------------------------------------------------------

Every net of the routed top (variant ``eco`` of run 19-4) with pins in both the south band
and the north band was traced back through its buffers: 13 nets, all of them two-pin nets
between a repair buffer and its load, of three kinds:

- the read-back registers ``cfg_rdata`` of shapers 7 and 3 (and ``init_done`` of shaper 7),
  which the global placer put in the north band between the SRAM at the north end of their
  column and the configuration block in the middle of the south band, which they feed;
- scan links from north-band flops to a lockup latch at a tile's south edge, or from a
  latch in the configuration region to the first flop of a north-band share;
- none else.

Each ran vertically through one of the 0.67 um gaps between tiles on M2 to M5 (for example
``net13620`` on M5 at x = 138.8 um from y = 31 to 216 um), with no buffer for about 190 um:
``wire13631`` (``BUFx16f``) drives ``wire17465/A`` at 0.626 ns at SS, the worst data slew of
run 19-5.

The global placement of run 19 (``3_3_place_gp.odb``) left 580 cells over the tile row, 485
of them the placer's own timing buffers; the legalizer drops each into the nearer band.

Transitions at the tile pins (run 20-3)
---------------------------------------

The variant ``eco`` of run 19-4, read with the flow's extraction at SS, TT and FF, has input
pins over 300 ps: 2,606 by the slew at the worst corner, 2,348 over 320 ps. The worst are
tile pins::

    u_tile7/row_side[64]   1743.96 ps
    u_tile6/row_side[64]   1726.56 ps
    ...
    u_tile7/row_data[20]   1192.28 ps

``net11538`` is one buffer in the west column (``place11540`` at 36.5, 50.0 um) driving
``row_side[64]`` of seven tiles along the south band, 380 um with no repeater. The tile's
timing views carry no transition limit on their pins, so ``report_check_types -max_slew``
counts 76 violators; with ``set_max_transition 320 [current_design]`` it counts 2,354. No
repair buffered those nets, since none saw a limit there; sign-off's electrical check passed
them for the same reason. The top's constraints now carry the limit (commit 54e74d0).

Crossings at placement (run 20-2)
---------------------------------

``flow/scripts/top_crossings.tcl`` on run 19's ``3_3_place_gp.odb``, then the flow's own
``3_4_place_resized`` (with its pre-resize hook, which runs the script's corner step again on
the scan enable's tree) and ``3_5_place_dp``, in a scratch build folder, with the transition
limit added to the placement constraints. The nets across the row are counted by the stage
gate's own section (``row_crossing_nets``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placement
     - Nets across the row
     - Setup / hold at placement (SS / FF)
   * - Run 19 (``3_place.odb``), no script
     - 20
     - -2.6 / -8.0 ps
   * - First trial: cells over the row left to the legalizer
     - 4 (cells over the row dropped into opposite bands)
     - not read
   * - Second trial: a straight north-south pair not counted as a crossing
     - 11 at the corrected count
     - not read
   * - Third trial: every cell over the row moved, tie cells allowed into the configuration
       region
     - 0
     - -171.7 / -8.1 ps: a lockup latch moved to the north band, its link to
       ``u_tile5/scan_in`` went round the row's east end
   * - Final: latches and clock gates keep their places
     - 0
     - -2.6 / -8.1 ps

The final trial's script log::

    [INFO FLW-0933] xbar_top crossings: 612 cells moved off the row, 15 moved round it
      (2343 um less wire), 38 of them into a region, 64 nets rerouted round it with 128
      corner buffers
    (pre-resize, on the scan enable's tree)
    [INFO FLW-0933] xbar_top crossings: 0 cells moved off the row, 0 moved round it
      (0 um less wire), 0 of them into a region, 2 nets rerouted round it with 4 corner buffers

The placement repair inserted 1,194 buffers in 568 nets with the transition limit (the row
buses to the tile pins), and 3 pins stayed over 320 ps at placement (``wire14001/A`` at 366.7
ps the worst). The first trial of the corner step also put buffers on every net from a column
or a port to a band whose box covered the row (761 buffers); the global router takes those
round by itself, since no wire can run east or west over the row, so the step keeps only
north-south pairs.

The same scratch build then ran the top's tree stage and its global-route stage with the repair
session (``4_1_cts``, ``4_cts``, ``5_1_grt`` with ``top_global_route_pre.tcl``, then
``top_grt_repair.tcl``), still on the views of the signed-off tile of run 15-6, and the stage
gate (``flow/scripts/top_check.tcl``, ``global_route``, ``func`` at SS and FF)::

    tree stage:    worst setup 0.0 ps, worst hold 10.0 ps (27 delay cells at endpoints)
    before repair: worst slack max -105.13, min -64.62 (global-route parasitics)
    repair_design: 816 slew violations, 1080 buffers inserted in 791 nets
    xbar_top repair: 45 new cells join the configuration region
    after repair:  worst slack max 0.00, min 9.76
    gate:          row_crossing_nets 0, setup 0.0 / 0.0 ps, hold +13.2 / -5.7 ps at SS / FF,
                   mean latency 649.5 ps (clk) and 660.2 ps (cfg_clk) at SS,
                   clock slew 63.6 ps at SS (g_shaper[5] ... flow_store[4]),
                   1 pin over 320 ps (place11613/A, 336.9 ps)

Run 18-6, the same stage without the script, the region change or the transition limit, had
91 pins over the slew limit at global route (79 of them scan-enable pins of the configuration
block driven from just outside its region) and hold -0.8 ps at FF; here the limit also covers
the 2,300-odd tile pins, and one pin is over it.

Post-route slew and hold stage (run 20-4)
-----------------------------------------

``flow/scripts/top_eco_slew.tcl`` on the variant ``eco`` of run 19-4, in the scratch build
folder, with the tile pins left out of its data-pin list for the trial only (that layout
predates the limit at the tile pins, and the stage now stops when more than 300 nets are
over, as it was built to)::

    xbar_top slew eco: routed     10 clock pins over 58 ps, 133 pins over 300 ps
    xbar_top slew eco: routed     WC setup 0.0 ps, hold 13.6 ps; BC setup 131.1 ps, hold -1.6 ps
    5 sinks of clknet_3_2__leaf_g_shaper[5]...g_beat[0].beat_clk moved to a BUFx24_ASAP7_75t_L
    5 sinks of clknet_3_2__leaf_g_shaper[5]...g_buffer[1].g_beat[0].beat_clk moved to a BUFx24
    xbar_top slew eco: buffered   0 clock pins over 58 ps, 11 pins over 300 ps
    xbar_top slew eco: repair_timing -hold added 13 cells
    xbar_top slew eco: hold round 1: 3 endpoints under 2.0 ps, 3 delayed
    xbar_top slew eco: hold finished  WC setup 0.0 ps, hold 11.8 ps; BC setup 131.1, hold 2.0 ps
    xbar_top slew eco: 119 new or resized cells
    xbar_top slew eco: 3 cells legalized over 5 um from where they were put, at most 5.7 um

The data step put 101 buffers on 34 nets and left 8: seven nets across the tile row (the
crossing step's cause, which this layout predates) and one input port's net. The figures
before routing are estimates without the new wires.

The first tries stopped at legalization (DPL-0036): a repeater put where two tiles meet was
moved from one tile into the other, since each tile counted as a box of its own, and a
repeater put in the 2 um strip between the configuration region and the tile row found no
site within the legalizer's reach outside the region. The stage now treats the tile row as
one box, and a new cell within 3 um of a region goes inside it and joins its group.

The incremental route then stopped with ``[ERROR DRT-1231] Pin g_shaper\[1\].u_shaper.
row_data\[47\]$_DFFE_PP_/SE does not have access point``, about 25 minutes after it began on
4 threads (pin access alone took 11 minutes): a scan-enable net that the stage rerouted has a
pin beside the west tap cells, whose access points the wires kept from the full route cover.
Routing the nets of the abutting cells as well (493 more nets) did not prevent it. The stage
now reads the router's messages, frees the nets of the cells within 1 um of each such pin and
routes again, at most four times. The second attempt (43 nets freed) passed that pin and
stopped on another (``beat_store[25]/D`` of shaper 1); the third (52 more nets freed) passed
both, but its first pass stood at 30% with 4,896 violations after 31 minutes on 6 threads, with
about 750 nets to route, and it was stopped to leave the cores and memory to the tile's build.
The stage is therefore not in the flow: an incremental route of the top reads the whole top,
and the nets that the retries free make it longer.

The tile built again (run 20-1)
-------------------------------

``make tile`` at commit 54e74d0 (the tile's flow of 0a11769 with ``NUM_CORES`` 8), from
synthesis in the main build folder. Synthesis to global route matched runs 19-2 and 19-3 of the
worktree build to the tenth of a picosecond (global route: setup +14.3 ps at SS, hold -4.0 ps at
FF, clock slew 89.5 ps at TT), in 22 minutes to the tree. Detailed route, violations after
each of fourteen passes (the router prints a pass header up to the ninth)::

    20,866  7,986  7,034  1,320  386  248  133  122  89  88  40  9  9  0
    [INFO DRT-0267] cpu time = 09:32:14, elapsed time = 01:37:06, peak = 14257.13 (MB)

The route stage's gate on the extraction: 29,826 cells, 0 router markers, setup -61.9 ps at SS
(TNS -2,253.9 ps), hold +0.5 / -0.2 / -3.2 ps at SS / TT / FF, clock slew 103.2 ps at TT. The
signed-off tile's route (run 07-2) read -92.8 ps at SS.

The first post-route stage (``flow/scripts/tile_eco.tcl``, variant ``eco``; run 20-5)::

    tile eco: entry clocks delayed         WC setup    -63.3 ps, hold      0.5 ps
    tile eco: slew round 1: 142 pins over 300.0 ps (19 of 21 drivers sized up) ... round 3: 54
    tile eco: setup round 1: 91 cells sized up, WNS -63.3 -> 13.3 ps
    tile eco: hold repaired                WC setup     13.3 ps, hold     11.2 ps (FF 6.0 ps)
    tile eco: 131 new or resized cells, 309 nets to route again, 0 routing violations

and its gate on the new extraction: setup -127.1 ps at SS (TNS -727.6 ps), hold +9.9 / +10.5 /
+5.2 ps, clock slew 102.2 ps at TT. The worst path runs from ``g_input[5].u_xpq.head[0]`` into
``u_egress.g_entry[3].data[24]``, whose clock arrives 56 ps before the launch's, through an
``AND4x1`` whose rerouted output reads 258.8 ps of slew: the stage sizes on the extracted
wires of the nets it keeps but cannot see the wires of the 309 nets it routes again, which is
the weakness its header names (run 09-1). Its first step, two buffers ahead of each egress
entry's clock gate, was tuned on the old tree. The threshold-voltage stage (``flow/scripts/tile_eco_vt.tcl``, variant ``eco_vt``) then
crashed after reading its figures::

    Signal 11 received
     2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin

It walked the pins of each path of its search while it swapped cells, and a swap retimes the
design and frees the search's paths; on the signed-off tile's few failing paths it had not
crashed. It now reads the cells into names first (commit b7ad04f), and on the same layout
(run 20-6)::

    tile vt: round 1: 9 of 12 swaps kept, setup -127.1 -> -27.1 ps, hold at FF 3.1 ps
    tile vt: round 2: 5 of 7 swaps kept, setup -27.1 -> -6.7 ps, hold at FF 3.1 ps
    tile vt: round 3: 4 of 6 swaps kept, setup -6.7 -> 4.0 ps, hold at FF 3.1 ps
    tile vt: round 4: 2 of 4 swaps kept, setup 4.0 -> 6.3 ps, hold at FF 3.1 ps
    tile vt: after        WC setup      6.3 ps, hold     10.6 ps
    tile vt: after        BC setup    195.8 ps, hold      3.1 ps

The variant's own gate on its extraction read the same: setup +6.3 / +138.9 / +195.5 ps and
hold +10.6 / +7.7 / +3.1 ps at SS / TT / FF, 0 router markers, clock slew 102.2 ps at TT (at
``g_input[7].u_xpq.pin_data[55]``; the slew stage after the hold stage repairs clock pins over
60 ps). The hold stage (``tile_eco_hold.tcl``, variant ``eco_hold``; run 20-7) added or resized 30
cells and routed 60 nets again (10, 4, 4, 0 violations after its passes); its gate read setup
+6.3 ps at SS and hold +17.3 / +11.4 / +6.0 ps, as its estimate. The slew stage
(``tile_eco_slew.tcl``, variant ``eco_slew``, the tile's final variant; run 20-8)::

    tile slew eco: routed           5 clock pins over 60 ps, 66 pins over 300 ps
    tile slew eco: 1 sinks of clknet_1_1__leaf_g_input[1]...gclk_part2 moved to a BUFx24
    tile slew eco: 2 sinks of clknet_1_1__leaf_g_input[2]...gclk moved to a BUFx24
    tile slew eco: 2 sinks of clknet_leaf_43_clk_regs moved to a BUFx24
    tile slew eco: buffered         0 clock pins over 60 ps, 0 pins over 300 ps
    tile slew eco: hold finished    WC setup 6.3 ps, hold 17.3 ps; BC hold 6.0 ps
    tile slew eco: 45 new or resized cells, 62 nets to route again, 0 routing violations

Its router needed nine passes (1,464, 203, 101, 32, 26, 26, 1, 1, 0). Its gate on the new
extraction: 29,998 cells (6,301.0 um2), SLVT 5.0%, 0 router markers, setup +5.3 / +140.4 /
+196.6 ps and hold +11.7 / +11.1 / -3.0 ps at SS / TT / FF, clock slew 56.2 ps at TT. The hold
miss is one scan link, ``g_input[1].u_xpq.pin_data[43]`` (QN) straight to the SI of
``g_input[2].u_xpq.pin_data[3]``, whose clock arrives 51 ps later (204.6 against 255.7 ps at
FF) now that the stage moved sinks of ``g_input[2]``'s leaf nets to sibling buffers; the stage
estimated +6.0 ps before its wires existed. The tile build ended at 03:01 UTC, 6 h 8 min
after it began.

Sign-off of the new tile (run 20-9)
-----------------------------------

``signoff run signoff/xbar_tile.toml -j 6 --record`` at commit 5aeaaf4 on the variant
``eco_slew`` of run 20-8, beside the top's build::

    FAIL  slack        28 of 30 items passed, 234 s
        fail hold/func/FF: -0.003037 ns (at least 0), g_input[1].u_xpq.pin_data[43]$_DFF_P_/QN
             to g_input[2].u_xpq.pin_data[3]$_DFF_P_/SI; 1 of 18354 endpoints miss
        fail hold/shift/FF: -0.003037 ns (at least 0), same path
    FAIL  ir           1 of 2 items passed, 2136 s
        fail drop/VSS: 0.41329 % (at most 0.4), 2.89 mV at clkload19 (31.374, 153.9)
    PASS  electrical, clocks, drc, lvs, equiv, gatesim, routing, power, corners, crossings ...
    SIGNOFF FAIL xbar_tile (not signed off): 25 passed; failed: ir, slack; not applicable:
      frozen, macros, antenna, rebuilt, levels, faults, record

About 38 minutes. Setup +5.3 ps, power 7.19 mW (the signed-off tile of run 15-6: 7.35 mW, IR
0.377%), wire 360,629 um. The run wrote its figures to ``runs/signoff.csv`` (``--record``), and
that file was put back as it was, since a failing run's figures are no record. The hold miss is
the scan link of run 20-8; the drop peaks at a clock-tree load cell in the upper west of the
tile. Both are listed in ``signoff/pending``; the tile of run 15-6 stays the signed-off one, and
the flow now builds this one.

The top on the new tile (run 20-10)
-----------------------------------

``make xbar_top-global-route TOP_CORES=8`` at commit 5aeaaf4 on the new tile's views (run
20-8), from the top's floorplan, beside the tile's sign-off run. The crossing step on the new
global placement::

    [INFO FLW-0933] xbar_top crossings: 750 cells moved off the row, 22 moved round it (3851 um
      less wire), 61 of them into a region, 60 nets rerouted round it with 120 corner buffers
    (pre-resize) 3 nets rerouted round it with 6 corner buffers

The stage gates, ``func`` at SS and FF:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Stage
     - Cells
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Other
   * - Placement
     - 43,375
     - -0.4 / +149.8
     - +15.1 / -7.8
     - 0 nets across the row
   * - Tree
     - 49,792
     - 0.0 / 0.0
     - +10.1 / +10.0
     - 0 nets across the row; mean latency 649.9 ps (``clk``), 651.5 ps (``cfg_clk``) at SS;
       taps 624.8 to 667.0 ps at SS; clock slew 66.6 ps at SS at a leaf of
       ``g_shaper[5].u_shaper.g_buffer[0]``

Floorplan to the tree took about 45 minutes on 8 threads. The global-route stage with its
repair session (``make`` ended after 4,536 s for the whole target)::

    before repair: worst slack max -139.82, min -55.07 (global-route parasitics)
    repair_design: 727 slew violations, 979 buffers inserted in 714 nets
    xbar_top repair: 122 new cells join the configuration region
    Total          6802982       1632285           23.99%             0 /  0 /  0

and its gate: 51,537 cells, no overflow, 0 nets across the row, setup 0.0 / 0.0 ps and hold
+21.3 / +0.4 ps at SS / FF, mean latency 645.2 ps (``clk``) and 662.4 ps (``cfg_clk``) at SS,
one pin over 320 ps (``place13454/A``, 422.4 ps), clock slew 73.5 ps at SS at
``g_shaper[5].u_shaper.g_buffer[1].g_beat[0].g_head.flow_store[1]`` (the leaf of run 19-5's
clock slew miss, at SS here; sign-off's limit holds at TT). Run 18-6 read hold -0.8 ps at FF
and 91 pins over the cells' limits at the same stage. The detailed route is next.
