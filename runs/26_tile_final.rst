The tile's rail stage again, and the top's routed timing on scratch
===================================================================

The build folder under ``/var/cache`` survived from the previous session, so ``make tile``
resumed at the rail stage (8 threads). Beside it, on the scratch copy of run 25-3 (a top routed
on views written from the tile's route stage), the routed top's timing was read for the first
time, the top's post-route slew stage was tried on it, and the fall in setup from global route
to extraction was traced to the wire capacitance that the stages before detailed routing
estimate.

Run 26-1: the rail stage, the short again after both rounds
-----------------------------------------------------------

The rail stage of 1d3676d on run 25-1's ``eco_grid_vt`` (00:10 to 02:44) moved the same 28
trunk buffers, legalized 45 cells and routed 194 nets again, and its router stopped after
pass 24 with the one M2 short of run 25-2 between ``_05473_`` and ``net2726`` at (41.782,
106.794) to (41.837, 106.812). The first round routed 27 nets again (the two and 25 with a pin
within 0.5 um), the second 162 (1.5 um); each ended with the same short, so the stage failed
(``1 routing violations remain``).

The cells round the box, read from the grid stage's database: ``_25719_`` (OA22x2, MX, x
41.472 to 42.012 um, row y = 106.65 um) has inputs ``A1`` (net ``_03695_``, x 41.760 to 41.778)
and ``A2`` (net ``net2726``, x 41.814 to 41.832), each 18 nm wide and 94 nm tall (y 106.720 to
106.814), and its neighbour ``_25591_`` (x 42.012 to 42.552) has ``A1`` on ``_05473_`` at x
42.300. The short lies on the M2 track at y = 106.803 um, over the top of ``A2``: the wire of
``_05473_`` runs along that track to ``_25591_``'s ``A1`` and crosses the access of ``A2``.
Routing the nets round it again, with their neighbours, gave the same answer three times.

The stage now moves the cells first (flow/scripts/tile_eco_rail.tcl, round 1): each cell with
a pin of a named net inside a violation's box is asked for the row above its own, and the
legalizer puts it at the nearest free place with every other cell held and its old place
blocked; the nets on its pins, the named nets and the signal nets within 0.5 um are routed
again. The 1.5 um round stays as round 2 (commit 05a14cc). A first version of the move without
the blockage put the cell back where it was (moved 0.00 um).

Run 26-5: the move on run 26-1's database (probe)
-------------------------------------------------

The move, run by hand on a copy of run 26-1's failed database (the same code in a script of
its own, 4 threads, beside two other runs), moved ``_25719_`` 5.56 um to the nearest free place
and routed 27 nets again (its own five, the two named nets and those within 0.5 um). The router
read 3,153 violations after its first pass, then 838, 679, 490, 460, 424, 397, 284, 226, 219,
122, 79, 79, 20, 4 and 0 after the 16th pass, in 53 minutes. The stage itself on 05a14cc is run
26-6.

Run 26-2: the routed scratch top's timing
-----------------------------------------

The route gate (``flow/scripts/top_check.tcl``, stage ``route``, func mode, SS and FF) on run
25-3's routed and extracted database, which its own run had not read::

    setup_wns_ps_WC -72.0
    setup_tns_ps_WC -3119.7
    hold_wns_ps_WC 6.4
    hold_wns_ps_BC 1.4
    clock_slew_ps_WC 85.7

109 endpoints missed setup at SS: 81 from configuration registers of ``u_cfg`` into the
shapers (76 of them into ``g_buffer`` registers), 17 between shaper registers, and 11 scan
lockup latches at the tiles' scan ends. The same database had read 0.0 ps at SS at global
route after the repair. The worst path, ``u_cfg.shape_en[3]`` to
``g_shaper[3].u_shaper.g_buffer[0].eligible_store[5]``, compared on the global-route database
(``estimate_parasitics -global_routing``) and on the extraction:

.. list-table:: The worst setup path at SS, global route against extraction (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Global route
     - Extraction
     - Change
   * - Launch clock (config tap, 21 pad stages)
     - 647.4
     - 619.2
     - -28.2
   * - Data path (13 stages, 6 of them buffers on one 350 um wire)
     - 910.1
     - 975.0
     - +64.9
   * - Capture clock (gated tap ``north0_gates``, behind the ICG)
     - 500.8
     - 461.1
     - -39.7
   * - Slack
     - +5.3
     - -72.0
     - -77.3

Most of the loss is on the data path's long wires: the net from ``ring_buffer_133`` (77 um on
M5) has 13.8 fF of wire at global route and 19.9 fF extracted (+44%), and the slew at the next
buffer's input rose from 58 to 101 ps. The clock lost 11.5 ps of skew as well: the taps' mean
latencies at SS spread over 518 to 572 ps extracted against 555 to 598 ps at global route, and
inside the gated taps the registers spread by up to 100 ps (``east1_gates`` 527 to 630 ps).

Net RC table. ``make write_net_rc`` (OpenROAD-flow-scripts' own utility) on the routed database
wrote each net's wire capacitance estimated from its global route and extracted, with its
global-route length per layer. Over the signal nets:

.. list-table:: Extracted over estimated wire capacitance, signal nets of run 26-2
   :header-rows: 1
   :widths: 40 20 20

   * - Nets
     - Count
     - Sum ratio
   * - Under 20 um
     - 40,345
     - 0.822
   * - 20 to 100 um
     - 6,925
     - 1.061
   * - 100 um and more
     - 3,168
     - 1.115

A least-squares fit of the extracted capacitance per um of each layer, over the 6,830 signal
nets of 50 um or more, against the same fit of the estimate: M2 x0.966, M3 x1.078, M4 x1.149,
M5 x1.049, M6 x1.309, M7 x1.347; nets mostly on M6 read a median of 1.29 and a 90th percentile
of 1.45. The resistance fit agreed with the platform's within 5% on M3 to M7. Clock nets
differ (M5 x0.823: the clock's non-default rule doubles its spacing) and were left out of the
fit. ``scripts/fit_layer_rc.py`` writes that fit as ``flow/xbar_top/layer_rc.tcl``.

Estimating the same global-route database with a fit of the same kind (over every signal net,
within 3% of the committed file on each layer) read the worst path at -11.0 ps in place of
+5.3 ps, and the worst setup of the database at -34.7 ps: the fit accounts for about a
quarter of the path's fall, and nets like the one above, 44% over the estimate where the fit
gives 5%, for most of the rest.

Run 26-3: the top's post-route slew stage on scratch, not converged
-------------------------------------------------------------------

``flow/scripts/top_eco_slew.tcl`` (6 threads) on run 25-3's routed database: 1 clock pin over
58 ps and 63 data pins over 300 ps before; it added 135 cells (a clock buffer, buffers on 40
slow nets, 3 hold cells), left 10 pins over 300 ps and 3 input-port nets, and routed 768 nets
again (584 of them nets of cells that abut a new one). The router's first pass met
``[ERROR DRT-1231] Pin g_shaper\[4\].u_shaper.cfg_rdata\[6\]$_DFFE_PP_/SE does not have access
point`` and went on; its passes read 10,075, 2,691, 2,497, 1,667 and 1,651 violations, then
1,597 from the 56th pass to the 64th, where it stops, and the stage failed. 810 of them are
shorts, on M2 to M6, nearly all in the south band of row buses (y under 112 um, x under 260
um), where the new buffers went, on the new buffers' nets and their neighbours'. The stage
cannot carry this many cells on the routed top; the pins over the limit have to be repaired
before detailed routing.

Run 26-4: the top's global route with the fitted capacitance and a setup margin, on scratch
-------------------------------------------------------------------------------------------

Run 25-3's tree-stage database through the top's global-route stage again (variant ``rc``, 2
threads), with ``LAYER_PARASITICS_FILE`` set to the fit over every signal net (run 26-2) and
``SETUP_SLACK_MARGIN = 40``: before the repair the worst setup at SS read -119.0 ps (-105.0 on
the platform's values in run 25-3). The slew repair found 964 slew misses (628 in run 25-3) and
added 1,444 buffers on 948 nets (834 on 616). The timing repair resized 78 cells and added 4
buffers (area +0.0%), and afterwards 14 endpoints had less than 40 ps of setup at SS on the fitted values,
the worst at 0.0 ps (scan lockup latches, whose slack a latch's borrowing holds at 0), and hold
read +27.3 ps at SS and +4.1 ps at FF. The scratch copy's global-route gate, which times on
the platform's values, passed (setup 0.0 ps at SS and +7.3 ps at FF, hold +18.6/+2.7 ps,
clock-pin slew 66.0 ps at SS; 51,295 cells against run 25-3's 50,570 at the same stage).

Run 26-6: the rail stage with the move, in the route's own session
------------------------------------------------------------------

``make tile`` on 05a14cc (02:49 to 05:26): the route left the same short after pass 24; round 1
moved ``_25719_`` 5.56 um (to x = 46.494 um, row y = 106.38 um, as the written database shows)
and routed 27 nets again, and the router went from 1,731 violations to 1 after its 13th pass
and held it to the 24th. The one left was the same short at the same place, over the old
place of the moved cell's pin ``A2``, where no pin of ``net2726`` remained. Round 2 (159 nets
within 1.5 um) ended with that short and a new one between ``_05098_`` and ``_06715_`` at
(42.547, 106.524) on M2, and the stage failed. The probe of run 26-5 had made the same move in
a fresh session and cleared the short; here the router had already routed the design in the
same session. That the router kept the cell's old pin from its earlier call is the reading
that fits both runs; it was not shown in the router's own state.

The rounds now run in a session of their own (``flow/scripts/tile_eco_rail_move.tcl``, commit
e699bbb) on the database that the rail script writes, and the stage started again on that
commit at 05:27 (run 26-8).

Run 26-7: the scratch top routed with the fitted capacitance and the setup margin
---------------------------------------------------------------------------------

Run 26-4's global route through detailed routing, extraction and the route gate (variant
``rc``, 7 threads, 02:50 to 05:02): detailed routing took 2 h 07 min, with 28,445, 4,886,
3,838, 299, 20, 2, 1, 1 and 0 violations after its nine passes (run 25-3 on the platform's
values: 2 h 43 min, one violation left after 64 passes). The gate on the extraction::

    setup_wns_ps_WC 0.0
    hold_wns_ps_WC 2.2
    hold_wns_ps_BC -11.0
    hold_tns_ps_BC -73.1
    clock_slew_ps_WC 85.6

Setup at SS is met (run 26-2 on the same tree stage: -72.0 ps); its worst paths read 0.0 ps,
through scan lockup latches. Hold at FF misses by 11.0 ps (run 26-2: +1.4 ps), on short paths
from ``g_shaper[7]`` row registers through one inverter into ``u_tile5``'s row pins: launch
clock 329.1 ps, the tile's clock pin 182.2 ps plus its view's 201.1 ps of hold. The gate also
listed two pins over the 320 ps slew limit (``input294/A`` 372 ps, ``_37556_/A`` 334 ps). The
fitted capacitance is a fit to long signal nets, and the clock trunks run on a non-default rule
whose extracted capacitance on M5 was 0.82 of the platform's (run 26-2), so the global-route
balance of the taps now reads the trunks' wires as heavier than they are; whether that moved
``u_tile5``'s tap: on the extraction its clock pin arrives at 283.1 ps at SS against 263.7 ps
on run 25-3, and the taps' mean latencies at SS spread over 528.0 to 580.1 ps. How the balance
came to that was not traced. This scratch top uses the tile's route-stage views, whose hold arcs
at the row pins are not the final tile's.

Run 26-8: the rail stage with its rounds in a session of their own
------------------------------------------------------------------

``make tile`` on e699bbb, started at 05:27 (8 threads), finished at 08:34 with the abstract.
From the build log (kept outside the repository):

- rail stage: the trunk moved onto the strap pairs (28 buffers, 45 cells legalized, the
  farthest 7.07 um), 194 nets routed again; the route went from 9,156 violations to 1 in 24
  passes, the same M2 short as in runs 26-1 and 26-6. ``flow/scripts/tile_eco_rail_move.tcl``,
  in a session of its own, moved ``_25719_`` 5.56 um, routed 27 nets again and reached 0
  violations in 10 passes. Extracted: setup +7.6 ps at SS, hold -1.2 ps at TT and -8.8 ps at
  FF. The rail stamp was written at 07:12.
- last stage (hold on the rail stage's extraction): 131 new or resized cells, 262 nets routed
  again, 0 violations; setup +7.7 ps at SS, hold +7.1 ps at TT and +3.8 ps at FF.
- closing stage: 12 cells on another threshold voltage and 2 nets split; port skew 56.5 ps to
  51.1 ps at SS against the flow's target of 53.5 ps; 0 violations, 0 antenna violations; the
  flow's final report on the extraction: setup +7.5 ps at SS, +144.7 ps at TT, +200.6 ps at
  FF; hold +8.2 ps at SS, +7.3 ps at TT, +3.6 ps at FF. Five pins stay over 300 ps of slew
  in the stage's own reading (worst ``_25719_/B1`` 331.5 ps, the split nets timed on their old
  wires).

Run 26-9: the move script on run 26-6's failed database (probe)
-----------------------------------------------------------------

``flow/scripts/tile_eco_rail_move.tcl`` on a copy of run 26-6's failed database (4 threads).
Round 1 moved ``_25589_`` 1.35 um for the second short; the first short, at the old pin of
``_25719_`` (already moved in that database), had no cell to move. Its first pass stopped at
70% with DRT-1231 (pin ``SE`` of ``g_input[7].u_xpq.g_slot[1].g_beat[0].data[62]$_DFF_P_``
has no access point), and the script failed. Run 26-8 did not meet this, since its route
left only the one short; a round that meets DRT-1231 is not handled by the script.
