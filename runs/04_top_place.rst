Top placement
=============

The top was placed from the placed tile's abstract with ``make xbar_top-place`` (four threads):
die 477.522 x 247.320 um, the eight tiles at a 50 um pitch (within one site) in one row at
y = 32.16 um, the west SRAM column mirrored so its pins face east and the east column in R0,
and 50 bumps (10 columns by 5 rows) modelled as 16 um pads on the M9 straps.

The first placement missed the slow corner by 350 ps. ``xbar_cfg`` selected each shaper's
configuration response by the shaper number and used it in the same cycle, so the path ran from
a shaper at one end of the die to ``xbar_cfg`` and on to the other end. The reset and time-base
copies fanned out across the die in one stage and gave -63 ps. The run that followed kept those
registers in a 60 x 28 um region in the middle of the south band and met timing:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Levels
     - Path
   * - +2.5
     - 10
     - ``u_reset.core_rst_in`` to ``u_reset.tile_rst_n[2]``
   * - +65.7
     - 13
     - ``g_shaper[2].u_shaper.cfg_done`` to ``u_cfg.core_resp_data[14]``
   * - +100.1
     - 8
     - ``u_timebase.count[1]`` to ``u_timebase.shaper_time[49]``

Setup WNS was therefore 0 with TNS 0. Global placement diverged twice with routability mode on
(GPL-0305), so it was turned off, and the legalizer was given 50 x 100 um of displacement. The
top came to 38,433 cells at synthesis (9,091 flops) and 40,744 after placement (5,135 buffers),
6,256 um2, with 34.5% LVT, 59.6% RVT and 6.0% SLVT cells.

Because +2.5 ps leaves nothing for clock skew, the RTL was changed at the cause: each shaper's
configuration response is now registered before ``xbar_cfg`` selects it, the core reset enters
one register per region, and the time base feeds regional copies before the per-unit copies.
The top was then placed again with that RTL (commit 269b6cb), on the same floorplan and region
and the same placed-tile abstract. Worst setup slack at the slow corner with placement
parasitics, from an OpenROAD timing session on ``3_place.odb`` (slow-corner Liberty of the cells,
the SRAM and the placed tile, ``constraints/xbar_top.func.sdc``, ``estimate_parasitics
-placement``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst slack (ps)
     - Endpoint
   * - ``clk``
     - +140.4
     - ``g_shaper[4].u_shaper.row_data[0]``
   * - ``cfg_clk``
     - +467.7
     - ``u_cfg.init_done_q[3]``

Not looked at: hold, global routing, IR drop. The channels between tiles are 0.67 um wide and
have no rows.
