The top placed and routed beside the tile's post-route stages
=============================================================

This machine's build folder was empty again, so the tile was built from its RTL a second time.
On a cold build the tile alone took 5 h 51 min on the machine of run 29-1; the top then needs
its own hours, and the two did not fit one session. The top's flow now places and routes the
top on the views of the tile's route stage, which exist after the tile's detailed route, so
that the top's layout runs beside the tile's nine post-route stages; its threshold-voltage
stage, GDS, final report and sign-off read the tile's final views, and that stage stops unless
the two abstracts are the same file (``flow/xbar_top.mk``, Tile views; commit 4b01b2c). Both
builds ran at their committed thread counts, the tile at 8 and the top at 7.

This machine is slower than run 29-1's: the same stage stamps took from 1.4 to 2.0 times as
long (the tile's detailed route 1 h 39 min against 51 min).

Run 30-1: the tile from RTL, 8 threads
--------------------------------------

``make tile`` at 9a2af38 from an empty build folder, started at 06:25. Every stamp so far is the
one of run 29-1 (synthesis ``synth-bd8a2fe3eec7c8ff``, route ``route-14a164f0ce25d206``). Stamps
written (UTC): synthesis 06:27, floorplan 06:29, global placement 06:34, placement 06:38, tree
06:43, global route 07:00, detailed route 08:39, ``eco`` 09:49, ``eco_vt`` 09:59, ``eco_hold``
10:32, ``eco_slew`` 11:29 (the later stages are at the end of this record). The slew stage's
gate reads hold -3.0 ps at FF, ahead of the grid, rail, last and closing stages (run 29-1's
closing stage ended at +3.8 ps at FF on the same stamps).

The stage gates on the extraction (``check_route.summary``)::

    stage     cells   setup SS   hold SS   hold TT   hold FF   clock slew TT
    route     29,826   -61.9       +0.5      -0.2      -3.2     103.2 ps
    eco       29,923  -127.1       +9.9     +10.5      +5.2     102.2 ps
    eco_vt    29,923    +6.3      +10.6      +7.7      +3.1     102.2 ps
    eco_hold  29,953    +6.3      +17.3     +11.4      +6.0     102.2 ps
    eco_slew  29,998    +5.3      +11.7     +11.1      -3.0      56.2 ps

The route stage's views (``make`` stamp ``route_views-aea0be64f9162cf8``, one session a corner,
``flow/scripts/tile_views.tcl`` on the variant ``base``) were written at 08:40 to 08:42.

Run 30-2: CI rehearsal of the new top flow
------------------------------------------

``.ci/run`` on a clean clone of commit 0d21809 (the flow of 4b01b2c and the bump-current script
of feb11fb) with an empty HOME, at the lowest priority beside runs 30-1 and 30-3, 07:56 to
08:21: 14 passed, 0 failed.

Run 30-3: the top on the tile's route-stage views, hold step timed after each cell
----------------------------------------------------------------------------------

``make xbar_top-route-stage`` at 0d21809 (7 threads), started at 08:39 when run 30-1 wrote its
route stamp. The synthesis stamp was that of session 22 (39,554 cells).

- Placement gate (ideal clocks, placement parasitics): 43,595 cells, setup +1.8 ps at SS, hold
  +15.0 ps at SS and -8.1 ps at FF.
- Tree stage (09:16): its endpoint hold step, now with each round's cells chosen on one timing
  and inserted after, put 42 HB2 cells ahead of 42 endpoints in its first round and found none
  in the second. Gate: 49,101 cells, setup 0.0 ps at SS and FF, hold +10.6 ps at SS and
  +10.0 ps at FF, mean latency 573.2 ps (``clk``) and 582.0 ps (``cfg_clk``) at SS, clock-pin
  slew 57.5 ps at SS.
- Global route: taps at 562.5 to 623.0 ps at SS and 369.4 to 408.1 ps at FF after the
  balance. The repair's full route read setup -190.2 ps and hold -32.2 ps; after the repair
  setup 0.0 ps and hold +1.5 ps, 56,343 cells, 244 new cells in the configuration region.
- The 20 ps hold step chose its cells and began inserting them by 10:07, and its first round
  had not ended at 10:38, when the run was stopped. A stack of the process showed
  ``insert_buffer`` routing each new net again through the global router's update of dirty
  nets, since the session's parasitics came from the routes. The number of endpoints under
  20 ps was not printed: it is printed only at the round's end. More than 1,000 were delayed,
  since the router's warning RSZ-0069, printed once for each insertion, reached its limit of
  1,000.

Commit 2e635c3 inserts the cells on placement parasitics and, at global route, routes the
round's new nets together by one incremental route. It changes ``top_cts_hold.tcl``, so the
tree stage runs again as well.

Run 30-4: the top on the tile's route-stage views, hold cells routed once a round
---------------------------------------------------------------------------------

``make xbar_top-route-stage`` at 2e635c3 (7 threads), from the tree stage, started at 10:38.
The tree stage's gate read run 30-3's figures to the last digit (49,101 cells, hold +10.0 ps at
FF, clock-pin slew 57.5 ps), and the global route and its repair ended as in run 30-3 (setup
0.0 ps, hold +1.5 ps, 56,343 cells). The hold step's first round then inserted its cells in a
few minutes, the highest serial number among them being 6,170, so more than 6,000 endpoints
were under 20 ps on the routes' parasitics; the tree stage had found 42 under 10 ps on the
placement's. The incremental route that ended the round legalized the new cells by itself,
within 500 sites and 100 rows, while the configuration region stood again but the new cells
inside its box had not yet joined its group, and it stopped on 19 of them (DPL-0036) at 11:28.
The round's timing summary was never printed.

Commit 3233641 routes every net again in one full global route after each round (the repair's
own full route took under two minutes), and leaves the legalization to the repair script,
which joins the new cells to the region's group first, as it did before.

Run 30-5: the top with the hold step's full route
-------------------------------------------------

``make xbar_top-route-stage`` at 3233641 (7 threads), from the tree stage, started at 11:46.
The tree stage's gate and the global-route repair read run 30-3's figures again. The hold
step's first round inserted its cells where its endpoints' pins are, and the full global route
that followed, with those cells not yet legalized, stopped on congestion (GRT-0116) at 12:49;
the repair's own full route before them had no overflow on any layer (23.8% of the resources
used). More than 6,000 cells at the pins themselves, many of them at the tiles' row pins, make
hot spots that an unlegalized route cannot clear. The stage did not finish.

Commit f25d36c gives the hold step the repair script's own sequence before its full route:
``hold_legalize`` in ``top_grt_repair.tcl`` joins the cells inside the configuration region's
box to its group and legalizes within 60 by 100 um. The margin itself is still to be judged:
20 ps at every endpoint gives over 6,000 cells, while the extraction's fall was seen on the
row paths into ``u_tile5`` (runs 26-7 and 27-5).

Run 30-6: the top with the hold cells legalized before their route
------------------------------------------------------------------

``make xbar_top-route-stage`` at f25d36c (7 threads), from the tree stage, started at 12:52. The
tree stage and the global-route repair read run 30-3's figures again. The hold step's rounds,
each legalized and then routed in full (from the log, at 13:52)::

    round   endpoints under 20 ps   delayed   cells    worst setup   worst hold
    1       6,198                   6,189     62,532   -39.5 ps      -25.1 ps
    2         389                     374     62,906   -22.6 ps       -3.2 ps
    3          94                      79     62,985   -67.3 ps       +6.0 ps
    4          80                      65     63,050   -48.0 ps       -2.6 ps

The legalization and the full route of each round move the design's timing by more than the
margin: after the first round hold read -25.1 ps, and setup fell from 0.0 ps to between -22.6
and -67.3 ps, which this step does not repair. The step does not converge this way. The run was
in its fifth round when this was written, with under half an hour of the session left.

Later stages of run 30-1
------------------------

``eco_grid`` 12:12 and ``eco_grid_vt`` 12:21 (5 h 56 min from the start, against 3 h 00 min in
run 29-1). Gates: ``eco_grid`` setup -2.2 ps at SS, hold -3.2 ps at FF, clock-pin slew 55.6 ps
at TT, 29,998 cells; ``eco_grid_vt`` setup +13.0 ps at SS, hold -3.2 ps at FF. The rail stage,
1 h 40 min in run 29-1, was running when this was written and cannot end inside the session.
