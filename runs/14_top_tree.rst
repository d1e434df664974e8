The top's clock tree rebuilt: tiles off the tree builder, branch balance, tile branch
=====================================================================================

Run 13-2 left the top with a clock tree that clocked its registers 1.0 to 1.5 ns after the
``clk`` port, 211.7 ps of port skew, hold misses of 114 ps at FF and 8,667 hold buffers. These
runs find the cause, rebuild the tree in the tree stage's hook, and route the top again.

Diagnosis on the routed top of run 12-4 (run 14-1)
--------------------------------------------------

A probe read ``6_final.odb`` with its extraction at SS, alone in its session::

    die 477.522 x 247.32
    top regs 9358 min 1020.7 (u_timebase.tile_time[114]) p50 1266.9 max 1494.8
    u_tile0/clk 861.4 ... u_tile5/clk 1025.9 (latest rise, ps)

The latest register was one behind a shaper's clock gate
(``g_shaper[3].u_shaper.g_buffer[1].g_beat[1].beat_store[39]``). The tree stage's log shows
where the latency came from. The tree builder puts every macro and every clock gate
on one macro tree, and with the eight tiles and the 80 clock gates on it, clustered by four
within 366 um, that tree had 588 um of wire to each sink (``CTS-0101``). It then balanced the
register tree against it with 138 delay buffers in a row at the register tree's root. The
hook of run 12-4 had moved the clock gates onto the register tree's leaves, so the gated
registers trailed the others by the gate and their own small tree.

Tree builder experiments (run 14-2)
-----------------------------------

In a scratch folder, on the placed top of run 12-3, ``clock_tree_synthesis`` alone with the
SRAMs' clock pins off the net as before, measured at SS with placement parasitics (latest
rise arrival at the registers' clock pins, ps):

.. list-table::
   :header-rows: 1

   * - Variant
     - Ungated registers: min, mean, max
     - Gated registers: min, mean, max
   * - tiles off the net, stock clustering
     - 597.3, 703.6, 831.6
     - 596.7, 653.2, 762.0
   * - tiles off, clock gates clustered by 10 within 60 um
     - 526.7, 617.8, 740.0
     - 531.0, 611.0, 670.4
   * - as above, buffers every 60 um
     - 549.8, 641.8, 773.0
     - 543.4, 584.5, 704.9
   * - as above, without the clock-net repair
     - 792.8, 948.0, 1277.2
     - 787.5, 855.0, 1070.8

With the tiles off, the tree builder balances the gated branches against the others (means
611.0 against 617.8 ps). The second variant is now the tree stage's setting
(``CTS_ARGS`` in ``flow/xbar_top/config.mk``, tiles taken off in ``top_cts_pre.tcl``). Its
spread, about 210 ps, is regional: in 40 um bins the south band came at 312 to 321 ps, the
north band at 348 to 417 ps and the north-east corner at up to 462 ps (the same tree, with the
flow's constraints as the reference). The late branches carry the clock-net repair's buffers
on the tree builder's long branches across the tile row.

Branch balance and tile branch (run 14-3)
-----------------------------------------

``flow/scripts/top_cts_tree.tcl``, sourced by the tree hook, was tried on that tree in the
same folder. Latencies are the midpoints of the earliest and latest arrival, as the sign-off
SDC helpers measure them.

.. list-table::
   :header-rows: 1

   * - Try
     - Delay buffers
     - Registers, 5% to 95% (ps)
   * - before
     - 0
     - 493.6 to 692.4 (whole range), SS
   * - from the root down, whole steps of BUFx4 (27.3 ps)
     - 77
     - 602.4 to 690.5, SS
   * - and a pass at the leaves to their 90th percentile
     - 4,497
     - 672.6 to 729.8, SS (rejected for its size)
   * - from the root down, BUFx4 and BUFx2 (18.1 ps) steps
     - 130
     - 613.7 to 702.0, SS
   * - and from the deepest branch points up
     - 244
     - 688.8 to 711.9, SS
   * - the same, balanced at FF (two corners loaded)
     - 361
     - 481.1 to 498.2 at FF; 726.1 to 789.0 at SS

From the root down, each branch point's children are matched to the latest sibling's mean;
that leaves cousins apart, since lifting one leaf lifts its parent's mean. The pass from the
deepest branch points up makes every subtree even before its parent compares it, and it closed
the spread with 114 more buffers.

Each tile then gets a chain of BUFx12f buffers of its own from one root buffer at the
``clk`` port, along the band under the tile row to its clock pin, and delay buffers at the
chain's start until the pin is clocked the tile's insertion (the midpoint of its Liberty
clock-tree path) ahead of the top's mean. Balanced at SS, the pins came within 8.4 ps of the
target (382.0 ps); balanced at FF, within 4.9 ps (270.6 ps, insertion 215.0 ps). Registers on
input ports read 0 over the 55.6 ps bar at both corners in the FF-balanced try (479.0 to
505.3 ps at FF, 705.3 to 791.9 ps at SS, mean 751.6 ps).

The tree stage on the scratch placement (run 14-4)
--------------------------------------------------

The whole tree stage with the hook, balanced at SS, in the scratch folder: 235 delay buffers,
5% to 95% at SS 769.9 to 829.1 ps, tiles 468.1 to 481.2 ps against 476.4 ps, ``cfg_clk``
balanced with 23 buffers; ``repair_design`` fixed 357 slews (211 buffers); no setup
violation; then::

    [INFO RSZ-0046] Found 3234 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9941 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A probe of the SS-balanced tree at FF found 2,262 endpoints under 10 ps: 1,163 register to
register (worst -71.1 ps), 577 from input ports (-96.7 ps), 390 scan inputs (-98.4 ps), 118
from ``cfg_clk`` (that probe had no ``cfg_clk`` balance) and 4 tile pins. The worst capture
ran through two repair buffers on a long branch and a leaf buffer of 80.2 ps at FF: branches
whose delay is mostly wire were balanced at SS, and at FF, where cells speed up and wires
don't, they stayed up to 100 ps late. The hook now balances the tree, the tiles and
``cfg_clk`` at the hold corner (the last of ``CORNERS``), and frees the HB delay cells and
raises the repair's limit to 40% of new cells, as the tile's tree stage does.

Gate fix: the top's route gate in shift mode
--------------------------------------------

Run 12-4's last make step stopped in the route gate of shift mode (``check_route_shift``, not
``func``), on ``check_setup``: 4,784 unconstrained endpoints, all of them scan paths that
start at a register behind one of the 80 clock gates. Shift mode holds ``scan_en`` at 1, and
OpenSTA passes no edge through a clock gate whose test enable is held at 1 ('signoff help
closing', ASAP7), so those registers are unclocked in the flow's own timing. The gate
(``flow/scripts/top_check.tcl``) now excuses, in shift mode only, an unconstrained endpoint
whose first register or latch behind it is clocked through a clock gate. On the routed top of
run 12-4 it reads ``4784 unconstrained endpoints, 4784 of them behind a register clocked
through a clock gate`` and passes; with the clock pin of ``u_timebase.tile_time[114]`` held
at 0 by an added case analysis (a bad input, run once outside the repository), it listed two
endpoints that are not excused (``u_tile7/time_now[2]`` and
``u_timebase.tile_time[120]$_DFF_P_/SI``) and failed.

Structure and equivalence entries
---------------------------------

``signoff/xbar_top.toml`` now lists the 8 scan lockup latches and the 142 unread inputs
(``in_last``, the deadline fields ``in_tag[24p+15:24p]``, ``axi_awaddr[1:0]``,
``axi_araddr[1:0]``, ``axi_wstrb[3:2]``) under ``[[allow]]``, each with its reason from
``doc/interface.rst``; ``signoff run --only structure`` on the routed top of run 12-4 passes.
Equivalence holds the tiles' ``scan_in`` at 0 with ``scan_en`` (``[[inserted]]``): naming the
pins under ``ports`` is refused (``u_tile*/scan_in matches no port of the final netlist``),
and with the hold ``signoff run --only equiv`` passes on the same layout (769 outputs, 9,528
registers, their clocks and resets).

The top placed again and its tree stage balanced at FF (run 14-5)
------------------------------------------------------------------

The top's stamps after the floorplan now name the tile's views, so the floorplan and
placement ran again on the same ``eco_hold`` views (42,226 cells placed; setup +130.7 ps at
SS, hold -7.9 ps at FF, placement parasitics). The tree stage, balanced at FF::

    xbar_top tree: 9362 registers on clk at BC before the branch balance: mean 449.1 ps, 375.7 to 616.4 ps
    xbar_top tree: 353 delay buffers over 19 levels; at BC mean 579.5 ps, 556.9 to 648.4 ps, 5% to 95% 561.3 to 606.6 ps
    xbar_top tree: tile insertion 215.0 ps, tile pins aimed at 364.5 ps, 129 delay buffers on the chains
    xbar_top tree: 30 buffers at cfg_clk, mean arrival at BC: clk 583.7 ps, cfg_clk 589.4 ps

and its repair found no setup violation and 4,764 hold endpoints, and stopped with 18 hold
buffers (``RSZ-0064``). The stage gate read::

    cells 51295   setup_wns_ps_WC -85.7   setup_tns_ps_WC -1190.0
    hold_wns_ps_WC -64.3   hold_wns_ps_BC -47.0   hold_tns_ps_BC -221.5
    mean_latency_ps_clk_WC 882.0   mean_latency_ps_cfg_clk_WC 1009.3

The worst hold path ran from ``eg_ready[6]`` into ``u_tile6`` at SS: the tile's clock pin at
745.5 ps plus its insertion of 319.3 ps stands about 180 ps after the top's mean of 882 ps,
though the two agreed at FF. The delay buffers of the tiles' chains and of ``cfg_clk`` slow
down by a factor of 1.8 to 2.0 from FF to SS, the top's tree by 1.5, so a chain balanced at
one corner misses at the other (``cfg_clk`` came 127 ps after ``clk`` at SS). The worst setup
path ran from ``in_data[157]`` through three HB4 delay cells that the hold repair had put in
at FF. The run was stopped in global routing. The hook now gives each tile's chain and the
``cfg_clk`` chain the number of delay buffers that makes the larger of the two corners'
misses smallest, with each cell's step measured at both corners.

Chains balanced over both corners (runs 14-6 and 14-7)
------------------------------------------------------

Run 14-6 repeated the tree stage with the chains' buffer counts chosen over both corners. On a
tile's chain one BUFx4 added 26.7 ps at SS and 15.3 ps at FF, one BUFx2 (SLVT) 16.7 and 10.1
ps, against targets of 550.6 ps at SS and 364.5 ps at FF (the top's means less the tile's
insertion of 319.3 and 215.0 ps): no count meets both, and the pins came at 539.7 to 546.8 ps
at SS (4 to 11 ps early) and 317.2 to 344.9 ps at FF (20 to 47 ps early), with 96 delay
buffers on the eight chains. Stacked buffers added less than the first ones measured, so the
chosen counts fell short of the predicted compromise (about 30 ps at each corner). The stage
then stopped in the ``cfg_clk`` balance::

    Error: cts.tcl, 90 xbar_top tree: a delay buffer at cfg_clk added 0.8 ps at WC

The first buffer at the port takes the port's long wire off the port's driver, so it adds
almost nothing; the step is now measured on the second buffer (run 14-7).

Run 14-7 balanced ``cfg_clk`` with 27 buffers (mean arrivals: SS ``clk`` 877.7 ps,
``cfg_clk`` 906.5 ps; FF 583.7 and 547.2 ps), and the tiles as in run 14-6. The repair again
found no setup violation and 4,790 hold endpoints and stopped (``RSZ-0064``, 18 hold buffers).
The stage gate read::

    cells 51336   setup_wns_ps_WC -432.2   setup_tns_ps_WC -2327.4
    hold_wns_ps_WC -7.7    hold_wns_ps_BC -18.8    hold_tns_ps_BC -38.9
    mean_latency_ps_clk_WC 882.0   mean_latency_ps_cfg_clk_WC 930.5   clock_slew_ps_WC 91.6

Hold is nearly met at both corners. The setup miss runs from ``u_cfg.op_addr[13]`` (``cfg_clk``)
to ``u_cfg.ram_req_valid[5]`` through four HB4 delay cells of 164 to 187 ps each at SS, which
the hold repair put in at FF, where ``cfg_clk`` arrives 36 ps before ``clk``. Global routing
ended with no overflow, and its gate read setup -520.1 ps at SS and hold -132.6 ps at FF (TNS
-31,239 ps). The worst hold path's capture clock ran through the clock-net repair's buffers
on a long branch of the tree, where one buffer (``wire13618``) took 200.4 ps at FF with the
global route's parasitics, against the tree stage's estimate on M5. Detailed routing was
stopped after 15 minutes. The global-route stage now routes clock nets on M5 to M7
(``set_routing_layers -clock``; the platform starts them at M4) and runs its own repair with
the global route's parasitics (run 14-8).

Runs 14-8 and 14-9 stopped in that repair: after ``repair_design`` the legalization failed on
three of its buffers on nets that cross the tile row (``load_slew20958``, ``load_slew21002``,
``wire20959``; ``DPL-0036``), with the stock reach of 500 sites by 100 rows. The wider reach
set in the stage's hook did not take effect (the log shows the stock reach), so the
legalization there is not the hook's ``detailed_placement`` command. The stage's repair is
skipped again, and run 14-10 routes the clock nets on M5 to M7 without it.

The tile's slew stage (run 14-11)
---------------------------------

``make tile-slew`` (``flow/scripts/tile_eco_slew.tcl``, variant ``eco_slew``) on the tile's
``eco_hold`` layout, with the extraction of every corner. Before routing, by its own estimate
(new wires have no parasitics there)::

    tile slew eco: routed        3 clock pins over 60 ps, 105 pins over 300 ps
    tile slew eco: hold finished 0 clock pins over 60 ps, 0 pins over 300 ps
    tile slew eco: hold finished WC setup 10.9 ps, hold 19.4 ps; TC hold 16.6 ps; BC hold 12.0 ps
    tile slew eco: 663 new or resized cells; 176 cells legalized over 5 um from where they were put
    tile slew eco: 1303 nets to route again

Of the 663 cells, 34 are for slew (one BUFx24 that takes the three far sinks of the clock
gate's leaf net, 33 BUFx6f on ten data nets) and 629 are hold buffers, for the 630 endpoints
under 12 ps (most of them scan inputs) that the stage's margin of 12 ps named. The hold
repair, the repeaters and the legalization that followed touched 1,303
nets, far more than the 24 to 48 of the earlier post-route stages, and detailed routing
started at 11,449 violations. It came down to 1 after 37 passes and stayed there to the 43rd
pass (4 h 20 min on six threads), when it was stopped. The stage is in the Makefile but is
not the tile's final variant, and the tile is not signed off.

Hold cells of the tree stage (run 14-12)
----------------------------------------

The tree stage of run 14-7 was repeated in a scratch folder with only the HB1 and HB2 delay
cells freed for its hold repair (a copy of ``top_cts_post.tcl`` with that one change, not
committed). The repair put in 173 hold buffers (18 in run 14-7) and again could not repair every
hold check within its margin (``RSZ-0064``, worst -30.8 ps in its own table); after
legalization the stage read setup -255.95 ps at SS (TNS -2,245.9 ps) and hold -31.16 ps,
against -432.2 ps and -19.9 ps in run 14-7. The setup miss still starts at ``cfg_clk``
registers in the configuration block. Neither variant is closed; the committed hook frees all
four HB cells.

Not run or not checked
----------------------

Detailed routing of the rebuilt top (run 14-10's global route) was started and stopped at its
first pass, so the rebuilt top has no routed layout, no GDS, no whole ``signoff run``, and no
flat timing or port skew across the levels. ``signoff run --only rtl`` was not repeated after
the ``[[inserted]]`` hold was added. The top's SRAMs' clock arrivals after the branch balance
were not measured apart from the registers'.
