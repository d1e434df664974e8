Tile pins on the south edge, tile hold, and the top's tree and route
====================================================================

Run 10-3 showed that the top could not route while the tile's top-driven pins sat in the middle
of its west edge: the tiles stand 0.67 um apart and global routing counts that channel as no
capacity. These runs move those pins after routing, repair the hold that the move cost, and
take the top through its tree and routing again.

Pin move (run 12-1)
-------------------

A post-route stage (``make tile-pins``, ``flow/scripts/tile_eco_pins.tcl``, variant
``eco_pins``) moves ``time_now``, ``tile_id``, ``rst_n``, ``clk``, ``scan_en``, ``scan_in`` and
``scan_out`` (24 pins) to free M3 and M5 slots at the west end of the south edge, between 0.54
and 3.57 um from the corner, and routes only their nets again. No cell moves. The register chain
stays on the long edges, since it crosses each channel straight at one height. Detailed routing
ended with no violation after four passes (628 at the first), and the antenna check found none.

The clock net now runs about 90 um from the pin to the tree's two root buffers, and the two
halves of the tree shifted against each other by a few picoseconds. The stage gate read::

    setup_wns_ps_WC 10.9     hold_wns_ps_WC -7.1
    setup_wns_ps_TC 170.4    hold_wns_ps_TC -0.9
    setup_wns_ps_BC 213.8    hold_wns_ps_BC -1.5

The worst hold path ran from ``g_input[2].u_xpq.read_beat[1]`` (clocked at 343.7 ps at SS) to
a scan input in ``g_input[5]`` (419.9 ps).

Hold repair (run 12-2)
----------------------

A second stage (``make tile-hold``, ``flow/scripts/tile_eco_hold.tcl``, variant ``eco_hold``)
reads the pin-moved tile with its own extraction, repairs hold with the flow's margin of 6 ps
(the HB delay cells freed, as in the tree stage), legalizes only the new cells and routes their
48 nets again: 24 cells, no routing violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_vt (run 09-3)
     - eco_pins (run 12-1)
     - eco_hold (run 12-2)
   * - Setup WNS at SS (ps)
     - +10.9
     - +10.9
     - +10.9
   * - Hold WNS at SS, TT, FF (ps)
     - +1.7, +5.8, +4.5
     - -7.1, -0.9, -1.5
     - +13.4, +10.9, +6.0
   * - Cells
     - 30,882
     - 30,882
     - 30,906

Whole sign-off of the tile (run 13-1)
-------------------------------------

``signoff run signoff/xbar_tile.toml -j 6`` on ``eco_hold`` at 02497e7 (36 minutes)::

    SIGNOFF OPEN xbar_tile (not signed off): 24 passed; open: clocks, electrical, record

Setup +10.9 ps at SS, hold +13.4 ps at SS, +10.9 ps at TT and +5.5 ps at FF in both modes,
port skew 30.7 ps, IR drop 0.38%, no DRC violation, LVS, equivalence and the gate-level
simulation pass. The open items are those of run 11-2: the clock-pin slew at TT (78.8 ps at
three pins, limit 60), the Liberty data slew (81 pins at SS, worst 0.493 ns) and the record.

Global route of the placed top (run 12-3)
-----------------------------------------

With the tile's views from ``eco_pins``, the top's placement read +120.4 ps of setup at SS and
-7.8 ps of hold at FF (ideal clocks; +36.2 ps and -7.7 ps in run 10-3). A global route of that
placement, outside the flow (``global_route`` with the platform's layer settings, four threads),
ended with no overflow after three extra passes, in 2 minutes 26 seconds::

    M2    1082335   396181   36.60%   0 / 0 / 0
    M7     670435    21779    3.25%   0 / 0 / 0
    Total 6020940  1503478   24.97%   0 / 0 / 0

In run 10-3 the same step stopped after 30 passes and 49 minutes on 4,152 overflows.

The top's clock tree
--------------------

A probe of run 10-3's tree (placement parasitics, flow constraints with ``scan_en`` free) found
the cause of its figures. The tree builder puts every clock gate on its macro tree together with
the tiles, because a gate's clock pin is no register sink, and balances that tree against the
tiles' internal insertion, which the gates lack. Its register tree then came out far later than
it planned, through long wires from a root at the middle of the die, over the tile row. At FF a
gated shaper register was clocked at 618 ps and an ungated one at 1,245 ps, so a scan path
between them missed hold by 559 ps, and the row-bus paths into the tiles missed setup by up to
305 ps.

The tree hook (``flow/scripts/top_cts_post.tcl``) now moves each of the 80 clock gates onto
the register tree's leaf nearest to it, removes the buffers that then drive nothing (119), and
balances the tiles against the top's registers: the tiles' registers are clocked at their pin
plus the insertion that the tile's Liberty view gives (319.3 ps at SS, the midpoint of the
earliest and latest rise), and buffers go in ahead of whichever branch is early. A trial of the
hook on the placement of run 12-3 (scratch build, no repair) and the real run read::

    xbar_top tree: 80 clock gates moved onto the register tree
    xbar_top tree: 119 clock buffers left without loads removed
    xbar_top tree: mean arrival at WC: registers 1107.2 ps, tiles 860.7 ps (319.3 ps inside)
    xbar_top tree: 10 balance buffers, mean arrival at WC: registers 1106.9 ps, tiles 1103.3 ps
    xbar_top tree: 36 buffers at cfg_clk, mean arrival at WC: clk 1106.9 ps, cfg_clk 1117.6 ps

The mean latency is still 1.1 ns. The spread inside the register tree was not measured apart
from the timing figures below.

Top through routing (run 12-4)
------------------------------

``make xbar_top-route`` at 02497e7. The floorplan stage copied the tile's ``eco_hold`` views,
but its database came out the same as before, so the content stamp of placement did not change
and the placement of run 12-3 (made with the ``eco_pins`` views) was kept. The stamps after the
floorplan do not name the tile's views at all. That is left open here, because naming them
would place the top again, and the two views differ only inside the tile (hold buffers on
internal paths) and in the extracted figures around them.

After the tree and its repair (placement parasitics)::

    cells 57042                        (42,058 placed; 8,667 hold buffers)
    setup_wns_ps_WC -161.3   setup_tns_ps_WC -5883.0
    hold_wns_ps_WC -23.2     hold_wns_ps_BC -26.5   hold_tns_ps_BC -81.5
    mean_latency_ps_clk_WC 1107.0   mean_latency_ps_cfg_clk_WC 1146.9
    clock_slew_ps_WC 210.0 (u_tile4/clk)

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - Run 10-3
     - Run 12-4
   * - Setup WNS at SS (ps)
     - -217.6
     - -161.3
   * - Hold WNS at FF (ps)
     - -263.8
     - -26.5
   * - Hold TNS at FF (ps)
     - -96,958.1
     - -81.5
   * - Clock slew (ps)
     - 296.1
     - 210.0

Global routing with the stock capacity (a quarter of every layer held back) did not converge:
379 congested cells and 849 overflows after five extra passes, 741 after fifteen, all of them
between x = 200 and 240 um and y = 0 and 40 um, the west half of the configuration region in
the middle of the south band, where row buses 0 to 3, the configuration logic, the tree roots,
the ``cfg_clk`` delay chain and the hold buffers meet. It was stopped there. The global-route
stage now sets its own capacity (``flow/scripts/top_global_route_pre.tcl``: a fifth held back on
M2 and M3, a tenth above), and the route ended with no overflow after 17 extra passes, in 6
minutes::

    Total 6802864  1626678  23.91%  0 / 0 / 0

The stage gate read, at global-route parasitics::

    setup_wns_ps_WC -320.9   setup_tns_ps_WC -14022.5
    hold_wns_ps_WC -63.6     hold_wns_ps_BC -91.7   hold_tns_ps_BC -55000.7
    mean_latency_ps_clk_WC 1183.8   clock_slew_ps_WC 170.7 (u_tile3/clk)

The stage's own repair is skipped (``SKIP_INCREMENTAL_REPAIR``), so these figures stand as the
tree stage left them. Detailed routing began with 25,061 violations after its first pass
(mostly end-of-line keep-out, shorts and spacing on M2 to M4) in 36 minutes on eight threads.

Detailed routing then converged (4,434 violations after the second pass, 121 after the seventh)
and ended with none after 14 passes, in 2 hours 14 minutes on eight threads; filler, extraction and the final
report followed. The GDS merge stopped at first because the flow was not given the tile's
layout (``LEF Cell 'xbar_tile' has no matching GDS/OAS cell``): the GDS is now a stage of its
own that merges the tile's ``eco_hold`` GDS (``flow/xbar_top.mk``). The final gate read the
extracted layout at three corners::

    drc_markers 0
    setup_wns_ps_WC -398.1   setup_tns_ps_WC -20705.3
    hold_wns_ps_BC -114.0    hold_tns_ps_BC -95860.8
    mean_latency_ps_clk_WC 1178.8   clock_slew_ps_WC 157.8 (u_tile3/clk)

and then stopped on its own ``check_setup`` gate, whose messages it did not print; a separate
``check_setup -verbose`` at the slow corner on the same database printed nothing, so the cause
is not found yet. The picture of the routed top is ``runs/xbar_top_route.png``.

Whole sign-off of the top (run 13-2)
------------------------------------

``signoff run signoff/xbar_top.toml -j 8`` at 1bef399 on that layout, with the tile's
``eco_hold`` views and GDS. Every routed check ran for the first time. Antenna, placement,
power grid, crossings, parasitics, macros, corners, power, the gate-level simulation, routing,
LVS, IR drop, exceptions, constraints and SDC pass; each of them failed only because its
pending row from run 10-3 no longer had anything under it. What is open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -398.1 ps at SS (``u_cfg.op_addr`` to ``u_cfg.ram_req_valid``, 343 endpoints); hold
       -114.1 ps at FF (``u_timebase.tile_time`` to the tiles' ``time_now`` pins, 2,557
       endpoints); ``in_ready`` output hold -37.6 ps at FF
   * - clocks
     - port skew 211.7 ps at SS against 55.6 (425 of 634 port registers); clock-pin slew
       73.9 ps at TT at 41 pins against 60
   * - electrical
     - data slew over 0.32 ns at 654 pins at SS, worst 0.706 ns (``place11030/A``)
   * - structure
     - 8 scan lockup latches and 142 unread inputs not listed under ``[[allow]]``
   * - equiv, rtl
     - the tiles' ``scan_in`` pins differ from the synthesized netlist and the RTL, where the
       scan ports are tied off until the chains are stitched

The static IR drop from the bumps to the tiles' pins read 1.89% on VDD (13.2 mV) and 11.1 mV
on VSS, against the top's share of 2.0%; with the tile's 0.38% that is 2.27% of the 2.4%
allowed at the workload's power, read from the two IR logs. ``scripts/ir_sum.py``, which adds
each tile's drop to the top's drop at that tile, passes::

    IR SUM PASS worst 0.622% at u_tile0 VSS (tile 0.377% + top 0.246%) at the workload's power,
    0.778% at 1.25 x; limit 3% at 1.25 x; 0 of 16 tile rails over

Mutants pass at the top, and so does DRC (the deck on 240 of the die's 1,200 windows, 70
minutes). The run ended::

    SIGNOFF FAIL xbar_top (not signed off): 7 passed; failed: gatesim, crossings, placement,
    macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
    exceptions; open: equiv, rtl, structure, slack, clocks, electrical, levels, record

Each check listed as failed failed only on its pending row from run 10-3, which had nothing
under it any more; ``signoff/pending`` is rewritten from this run, so the same layout should now
read SIGNOFF OPEN with 23 checks passed. That repeat was not run.

Own checks on these layouts: ``scripts/scan_shift.sh xbar_top`` passes (eight chains of 10,065
or 10,066 flops through the tiles, 80,527 in all, 12,114 shift cycles), ``scripts/slvt_share.py``
passes (tile 4.9%, top 6.0%, whole 5.1% of 304,290 cells) and ``scripts/utilization.tcl``
passes. ``scripts/flat_check.sh flat_timing`` first stopped at its first session (func, SS)::

    FLAT TIMING FAIL func SS: 5577 drivers without parasitics and 0 partly without

Those drivers were all drivers of nets with no load: 951 dummy clock loads inside the tiles, 706
at the top, 200 unused SRAM output bits and the unread inputs. ``scripts/flat_load.tcl`` now
counts only unannotated drivers that have a load, and its self-test, which leaves out
``u_tile7``'s parasitics, still fails as it should (30,232 drivers without parasitics). Flat
timing of the whole hierarchy then read::

    FLAT TIMING FAIL func SS setup -398.1 ps (TNS -59001.7), hold -97.6 ps (TNS -2552.7)
    FLAT TIMING FAIL func FF setup -23.4 ps (TNS -23.4), hold -129.7 ps (TNS -107349.1)
    FLAT TIMING FAIL shift SS setup 4043.6 ps (TNS 0.0), hold -97.6 ps (TNS -2549.0)
    FLAT TIMING FAIL shift FF setup 4421.4 ps (TNS 0.0), hold -129.7 ps (TNS -108562.4)

Port skew across the levels::

    PORT SKEW FAIL func SS: worst 217.5 ps from the top's mean (bar 55.6 ps) at
    u_timebase.tile_time[114]$_DFF_P_ on clk (arrival 961.4 ps, top's mean 1178.8 ps); tile means
    -59.0 to +99.7 ps from the top's; 4891 of 8097 registers between levels over

Flat hold at FF is 15.7 ps worse than the top's own run (-129.7 against -114.1 ps), inside the
tiles' paths and the top's alike.

Not run or not checked
----------------------

The distribution of clock arrivals inside the top's register tree was not measured. The hold
repair added 8,667 buffers, most of them on scan paths, which was not broken down. The duplicated
routing tail of the tile's post-route scripts (``tile_eco*.tcl``) was left as it is, because
moving it into a shared file would rerun every post-route stage.
