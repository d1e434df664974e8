Top scan chains and placement before the tree
=============================================

The top's flow now runs past placement in make stages: scan chains and the scan enable tree
inside placement, the clock trees with repair at both corners, global route, detailed route
with antenna repair and filler cells, extraction and GDS, and a final gate that times both
modes at the slow, typical and fast corners. Each stage ends with ``flow/scripts/top_check.tcl``,
which reads the stage's database, traces the eight chains against the stitching record and
reads setup and hold at each corner.

Only placement has been run so far. It ran in a scratch build, because the routed tile's views
did not exist yet: the tile's floorplan abstract stood in for its LEF, and its Liberty views
were written from the placed tile after a plain tree without repair. So every figure below is
an estimate, and the tile's clock insertion in those views (264 ps rising, at most, at the slow
corner) is not the routed tile's.

Run 10-1
--------

The gate after placement printed::

    cells 41625
    cell_area_um2 6486.1
    scan_flops 9519
    slvt_pct 6.9
    chain_0 1190 flops, 1 latches, u_tile0, 1190 inversions, 1 clock crossings
    chain_3 1190 flops, 1 latches, u_tile3, 1190 inversions, 1 clock crossings
    chain_7 1190 flops, 0 latches, u_tile7, 1190 inversions, 0 clock crossings
    setup_wns_ps_WC -364.0
    setup_tns_ps_WC -1144.9
    hold_wns_ps_BC -7.6
    hold_tns_ps_BC -296.7

Every chain passed its tile once, crossed between the clock trees only through a lockup latch
and inverted an even number of times. The worst setup paths were the chain ends::

    Startpoint: u_tile7 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[7] (output port clocked by clk)
         1   57.1  255.8  255.8 v u_tile7/scan_out (xbar_tile)
         1   38.7  270.1  591.8 v wire13051/Y (BUFx12f_ASAP7_75t_R)
                      942.0   data arrival time
                      578.0   data required time
                     -364.0   slack (VIOLATED)

In that run each chain ended on its tile. In functional mode the scan ports keep the ingress
budget of 500 ps, and the tile's clock-to-output of 256 ps and about 400 um of wire to the
west edge do not fit in it. Tiles 3 to 7 missed by 97 to 364 ps, and the first flops of the
eastern shares were as far from their ``scan_in`` ports. The worst hold paths at the fast
corner went into the SRAMs' data pins, which ask for 50 ps of hold. Those paths are still on
ideal clocks and are repaired after the tree.

Fix
---

Each chain now begins and ends on four clk flops next to its own ports on the west edge. The
last flop is never one whose data comes from a port or from ``cfg_clk``, and the gate checks
that too. The share and the tile lie between the two ends, so the long wires run between
flops, where a whole cycle is available. The new stitching was checked on a copy of the
floorplanned database: eight chains of 1,190 flops, two lockup latches in the chain that holds
the ``cfg_clk`` flops, even inversions. The gate traced them all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10-1 (chains end on the tiles)
     - Chains end by the ports
   * - Setup WNS at SS (ps)
     - -364.0
     - not run
   * - Setup TNS at SS (ps)
     - -1,144.9
     - not run
   * - Hold WNS at FF, ideal clocks (ps)
     - -7.6
     - not run
   * - Chains, flops each
     - 8, 1,189 to 1,190
     - 8, 1,189 to 1,190
   * - Lockup latches
     - 3
     - 2 (on the copy)

Tree and global route on the routed tile's first views (runs 10-2 and 10-3)
---------------------------------------------------------------------------

The top was then built for real from synthesis (39,389 cells) with the RTL of 05b0eca, on the
abstract and timing views of the routed tile before its post-route change (run 07-2). These
runs took the tile's views from that earlier stamp by hand (``make xbar_top-route
TILE_ABSTRACT=... TILE_ECO=...``), because the tile's change in run 09 was being written at the
same time. Placement and its gate passed: eight chains of 1,190 or 1,191 flops, lockup latches
where a chain changes trees, 42,078 cells, 18.3% of the core, and with the chains now ending by
their ports setup at SS read +36.2 ps (ideal clocks, placement parasitics; -364.0 in run 10-1)
and hold at FF -7.7 ps before the tree.

Run 10-2 stopped in the tree stage::

    [INFO DPL-0034] Detailed placement failed on the following 7 instances:
    [INFO DPL-0035]  clkbuf_0_clk_regs
    [ERROR DPL-0036] Detailed placement failed.

The tree builder keeps its buffers off the tiles, so the register tree's root and first branches
landed on the tiles' south edge at the middle of the die, right above the region that holds the
configuration registers, which the legalizer keeps other cells out of. The nearest free sites
were 30 um away, past the legalizer's stock reach of 27 um. The tree stage's hook now gives
every legalization of that session a wider reach (``flow/scripts/top_cts_pre.tcl``). Run 10-3
ran it as committed in 05b0eca, ``{1000 200}``, which the option reads as microns and so
spans the die; the hook now asks for 60 um each way, which is not yet run.

Run 10-3 passed the tree stage and its gate, with these figures at placement parasitics::

    setup_wns_ps_WC -217.6      hold_wns_ps_WC -255.0
    setup_tns_ps_WC -8896.8     hold_wns_ps_BC -263.8    hold_tns_ps_BC -96958.1
    mean_latency_ps_clk_WC 998.6    mean_latency_ps_cfg_clk_WC 1030.9
    clock_slew_ps_WC 296.1 (u_tile4/clk)

The register tree has 4,818 sinks, 271 leaf buffers, a depth of 8 to 9 and an average sink wire
of 514 um, plus 156 delay buffers that balance it against the tiles' own insertion (327 ps at
SS in their view). Cells can stand only in the bands north and south of the tile row and in the
SRAM columns, so the tree runs around the tiles and reaches about 1 ns of latency. The
``cfg_clk`` tree arrives about 180 ps after ``clk`` where the domains meet; the hold repair
then filled ``cfg_clk`` to ``clk`` paths with buffers, and the worst setup path is now one of
them (``u_cfg.op_addr[13]`` to ``u_cfg.ram_req_valid[1]``, 14 hold buffers, -217.6 ps). The
repair left 4,146 hold endpoints (RSZ-0064).

Global routing then stopped on overflow after its 30 rounds (49 minutes on four threads)::

    M2    1082162   462914   42.78%   5 / 1 / 2194
    M3    1377645   499033   36.22%   1 / 4 / 1125
    M4    1063475   399300   37.55%   3 / 1 / 484
    M6     753623   178886   23.74%   4 / 0 / 236
    Total 6020767  1833033   30.45%  14 / 9 / 4152
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,907 congested cells in the last report, 3,527 lie over a tile or on a tile's edge, all
of them with a capacity of zero, and 2,098 carry the per-tile time base (``tile_time``). The
tile's abstract blocks M1 to M6 across its whole area, M7 runs north-south, and the tile's
west edge holds ``time_now``, ``tile_id``, ``rst_n``, ``clk``, ``scan_en``, ``scan_in`` and
``scan_out`` in the middle of its height (88 to 93 um up, on M4). Those pins can be reached only
along the 0.67 um channel between two tiles, which global routing counts as no capacity at
all. A second try with ten rounds and ``-allow_congestion`` (given in the environment, not
committed) ended with 19,114 overflows, and the stage still stopped, because the flow's own
incremental routes after the repair do not take that option.

Diagnosis and next step: the top-driven pins of the tile belong on its north or south edge,
facing the bands where the top's cells stand; the chain pins between neighbours can stay on the
east and west edges. That is a change of the tile's pin plan, so the tile is built again from its
floorplan. The top's tree then needs its own trunk in the bands, and ``cfg_clk`` a balance
against ``clk`` before any hold repair.

Not run or not checked
----------------------

The top has no detailed route, extraction, GDS or picture of the routed top, so there are no
routed setup, hold or DRC figures, and no whole sign-off run of the top. The ``cfg_clk`` balance
in the tree hook ran, but its effect was not measured apart from the repair. Placement with the new chain ends has not been
timed. The gate has been seen to fail on a database that was not legalized, but no bad input
for it is kept in ``tests/cases``, because its input is a database.
