The tile's rail and last stages, the top routed on the tile of run 20-8
=======================================================================

Runs 21-1 to 21-3 are two new post-route stages of the tile and its sign-off on them, in a copy
of the main build folder's tile (``build/xbar_tile`` of runs 20-1 to 20-8), while the top of
run 20-10 was routed in the main build folder on that tile's views (run 21-4). Each tile stage
ran as the make recipe that is now ``make tile-rail`` and ``make tile-last`` (8 threads), with
the copy standing in the place of ``build/xbar_tile`` for that process alone. The rail stage
ran from the script before it was renamed from ``tile_eco_final.tcl`` to
``tile_eco_rail.tcl`` and its messages and comments were changed; its steps are the same. The
stages are not in the chain of ``make tile``: the flow's tile stays the slew stage's layout of
run 20-8, whose views the top of run 21-4 was built on.

Why the tile failed sign-off (run 20-9)
---------------------------------------

IR drop. Sign-off's static analysis of VSS read 2.89 mV (0.413%) at one node, shared by
``clkbuf_3_7__f_clk_regs`` and ``clkload19`` at (31.4, 153.9 um), against 2.80 mV (0.4%). The
per-instance power that sign-off gave the solver (``ir/VSS.tcl``) puts the free-running clock
trees' buffers at the top: 249 cells over 10 uW, all of them clock buffers or clock loads,
15 to 36 uW each, against under 1 uW for most cells; ``clkbuf_3_7__f_clk_regs`` draws 35 uW.
The tile's grid has M5 straps in VDD/VSS pairs every 5.4 um (centers at 1.836 + 5.4 k um) and
M1 and M2 rails of 18 nm between them, so a cell's drop grows with its distance from the
nearest pair. The node drops of the clock buffers follow that distance: the worst ten sat 0.9
to 2.7 um from a pair, the best under 0.1 um from one (0.49 to 0.64 mV).
``clkbuf_3_7__f_clk_regs`` sat 2.41 um from its pair, nearly half the pitch.

Hold. -3.0 ps at FF at the scan link from ``g_input[1].u_xpq.pin_data[43]`` to the SI of
``g_input[2].u_xpq.pin_data[3]``, whose clocks the slew stage's sibling clock buffer
(``eco_slew_clk_2``) had moved 51 ps apart; the slew stage repairs hold before it routes.

Run 21-1: the rail stage (variant ``eco_rail``)
-----------------------------------------------

``flow/scripts/tile_eco_rail.tcl`` finds the strap pairs on M5 by query (9 pairs), the buffers
of the free-running trees by tracing from the clock port through buffers and inverters (333),
and among them the trunk buffers, which drive two or more clock buffers (32). Each trunk buffer
farther than 0.5 um from a pair goes to the nearest site-aligned place, up to eight rows off,
whose center is within 0.5 um of a pair and whose span holds no fixed cell, register, clock
gate or clock buffer; logic cells in that span are legalized out of it. A first trial looked
only for free places and found them up to 30 um away in the dense middle of the tile; it was
stopped before routing.

    tile final eco: 333 buffers on the free-running trees, 32 trunk buffers
    tile final eco: clkbuf_3_7__f_clk_regs       moved 3.56 um to (33.588, 154.440), 0.16 um from its strap pair, 2 cells to legalize
    tile final eco: 28 trunk buffers moved onto strap pairs, 45 cells to legalize
    tile final eco: hold repaired          BC setup    196.6 ps, hold      5.2 ps
    tile final eco: 45 displaced cells legalized, the farthest 7.07 um
    tile final eco: 194 nets to route again

(The stage's messages then read ``tile final eco``; the script was renamed after the run, its
behaviour unchanged.) Moves ranged from 0.22 to 10.75 um. The incremental route took 20 passes
(8,055, 1,906, 1,466, 785, 526, 413, 392, 379, 358, 248, 112, 101, 83, 22, 13, 7, 7, 7, 7, 0
violations) and 2 h 11 min on 8 threads beside the top's route: the moved buffers land on
other nets' wires in the densest rows.

The extraction then read setup +5.6 / +146.1 / +202.2 ps and hold +2.0 / -4.9 / -9.8 ps at
SS / TT / FF, with 106 endpoints under 3 ps at FF, almost all scan inputs between queue
registers: the moves shift whole branches of the trees by a few picoseconds, and the hold
repair of the stage ran on the old parasitics of the moved buffers' nets. The stage's gate,
which then failed on negative slack, stopped it there (``gate 'hold_TC' failed: hold slack at
TC is -4.9 ps``): the first time that gate was seen to fail. It now guards only the last
stage.

Run 21-2: the last stage (variant ``eco_final``)
------------------------------------------------

``flow/scripts/tile_eco_final.tcl`` runs the tile's hold stage (``tile_eco_hold.tcl``) again on
the rail stage's extraction.

    tile hold eco: routed                 BC setup    202.2 ps, hold     -9.8 ps
    tile hold eco: hold repaired          BC setup    202.2 ps, hold      2.5 ps
    tile hold eco: 163 new or resized cells (threshold-voltage swaps not counted)
    tile hold eco: 326 nets to route again

Its incremental route took 13 passes (1,481, 453, 347, 196, 142, 110, 96, 86, 86, 31, 29, 29,
0 violations) and 1 h 43 min on 8 threads beside the top's route; its later passes ran on
about one thread. The final report's extraction, with the variant's gate on negative slack:

    cells 30165, cell_area_um2 6318.0, slvt_pct 5.0, drc_markers 0
    setup_wns_ps_WC 4.0   setup_wns_ps_TC 146.1   setup_wns_ps_BC 202.2
    hold_wns_ps_WC 7.1    hold_wns_ps_TC 6.1      hold_wns_ps_BC 2.6
    clock_slew_ps_TC 56.5

Run 21-3: the tile's whole sign-off run on ``eco_final``
--------------------------------------------------------

``signoff run signoff/xbar_tile.toml -j 6 --record``, with the copy standing in for
``build/xbar_tile``:

    SIGNOFF FAIL xbar_tile (not signed off): 23 passed; failed: ir, slack, clocks, electrical
    FAIL  ir           fail pending/*: nothing fails under the pending row xbar_tile:ir: remove the row
    FAIL  slack        fail pending/*: nothing fails under the pending row xbar_tile:slack: remove the row
    FAIL  clocks       fail port_skew/func/SS/clk: 0.057818 ns (at most 0.05555), u_select.grant[1]$_SDFF_PN0_/CLK at 0.3276, mean 0.3855; 4 of 896 port registers over
    FAIL  electrical   fail slew/func/SS: 9 pins over; worst g_input[4].u_xpq.g_slot[2].g_beat[1].data[41]$_DFF_P_/SI 0.3752 ns (at most 0.32), hold7687/Y 0.3706 ns (at most 0.32)

IR drop 0.395% (2.765 mV) on VSS and setup +3.95 ps at SS, hold +1.90 ps at FF in both modes:
the two misses of run 20-9 are gone, and their pending rows fail only for being unused. Power
7.27 mW (run 20-9: 7.19 mW), clock slew 56.5 ps at TT. DRC, LVS, equivalence, gate-level
simulation, bench, mutants and the other checks pass. Two checks that passed on run 20-9 now
fail:

- clocks: port skew 57.8 ps at SS against 55.6. The moves shifted whole branches of the
  register tree: ``u_select.grant[1]`` is clocked at 327.6 ps against a mean of 385.5 ps over
  the 896 port registers.
- electrical: nine pins over 320 ps at SS (four at TT, one at FF).

``runs/signoff.csv`` was put back after the run, since a failing run's figures are no record.

The hold cells of the last stage are weak ``HB`` delay cells that the repair put at a distance
from their loads, and nine pins are over 320 ps at SS (``hold7687/Y`` 0.371 ns into the SI of
``g_input[4].u_xpq.g_slot[2].g_beat[1].data[41]``, 0.375 ns there). The slew stage's script,
run again on ``eco_final`` by hand as a trial (variant ``eco_close``, with new cell names),
found 18 pins over 300 ps and stopped on ``net7686``, a hold cell's net whose one load lies
within 20 um: splitting loads does not serve a net whose driver is the slow part. The
threshold-voltage pass, the hold repair and the slew repair each judge on parasitics that
their own changes make stale; the last stage needs a hold repair that puts its delay cells at
the endpoint (as the slew stage's fallback does) and a check of the new cells' output slew
before it routes.

Run 21-4: the top routed on the tile of run 20-8
------------------------------------------------

``make xbar_top-route TOP_CORES=10`` from run 20-10's global route (commit 5f89f33's flow),
in the main build folder, beside the tile's stages.

Its detailed route converged in ten passes, more slowly than run 19-1's on 12 threads, beside
the tile's stages: 28,486, 5,197, 3,700, 287, 51, 17, 10, 5, 5 and 0 violations, the first two
passes taking about 70 and 110 minutes (run 19-1: 29,216, 5,317, 3,921, 183, 11, 7, 7, 0). The
route stage took 6 h 16 min with its extraction. The old make was then stopped before its
post-route stage, and the new post-route order ran on the route as it stands (``make -o`` on
the route stage's results, ``TILE_FINAL_VARIANT = eco_slew``): the slew and hold stage with
cells (``flow/scripts/top_eco_slew.tcl``, variant ``eco_slew``), then the threshold-voltage
stage on its extraction (variant ``eco``). The slew stage's first report, on the route's
extraction at SS, TT and FF::

    xbar_top slew eco: routed           11 clock pins over 58 ps, 112 pins over 300 ps
    xbar_top slew eco: routed           WC setup    -22.5 ps, hold      1.9 ps
    xbar_top slew eco: routed           TC setup      0.0 ps, hold      0.4 ps
    xbar_top slew eco: routed           BC setup      0.0 ps, hold     -9.9 ps
    xbar_top slew eco: 5 sinks of clknet_3_6__leaf_g_shaper[5].u_shaper.g_buffer[0].g_beat[0].beat_clk moved to a BUFx24_ASAP7_75t_L at (447.9, 85.7)
    xbar_top slew eco: 6 sinks of clknet_3_6__leaf_g_shaper[5].u_shaper.g_buffer[1].g_beat[0].beat_clk moved to a BUFx24_ASAP7_75t_L at (448.4, 90.9)

(run 19-1's route stage: setup -42.1 ps at SS, hold -9.1 ps at FF.) The slow clock pins are
the far sinks of the g_shaper[5] leaf nets of run 20-10's tree: one ``BUFx24`` at y = 155 um
drives eight flops at y = 85 to 118 um, behind the beat's clock gate. Before its incremental
route the stage estimated (new nets without parasitics)::

    xbar_top slew eco: hold finished    0 clock pins over 58 ps, 10 pins over 300 ps
    xbar_top slew eco: hold finished    WC setup    -13.8 ps, hold      7.4 ps
    xbar_top slew eco: hold finished    BC setup      0.0 ps, hold      2.1 ps
    xbar_top slew eco: 145 new or resized cells (threshold-voltage swaps not counted)
    xbar_top slew eco: 634 nets of abutting cells to route again as well
    xbar_top slew eco: 842 nets to route again

Its incremental route was running at this record; it and the threshold-voltage stage are not
judged here.

What follows
------------

- The rule that puts the free-running trees' trunk buffers on the strap pairs belongs in the
  tile's tree stage, before its balancing and routing, where the moves cost no skew and no
  route of 2 hours; that needs the tile built again (about 6 hours).
- A last hold repair that puts each delay cell at its endpoint, with a check of the new
  cells' output slew, in place of ``repair_timing -hold`` on a routed tile.
