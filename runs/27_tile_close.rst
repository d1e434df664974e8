The tile signed off on its final layout, and the top routed on it
=================================================================

Run 27-1 is the first whole sign-off run on the tile's final layout (run 26-8). Its one real
miss came from the closing stage's own net split, which the stage does not time after it
routes; the stage was changed (runs 27-2 to 27-4) and the tile then passed (run 27-6). The top
was laid out beside it (run 27-5) and measured by sign-off at its route stage (run 27-8); its
post-route slew stage did not converge (run 27-7).

Run 27-1: the tile's whole sign-off run on run 26-8
---------------------------------------------------

``signoff run signoff/xbar_tile.toml -j 4`` on the ``eco_close`` layout of run 26-8 (e699bbb's
flow), 27 min. Verdict: SIGNOFF FAIL, 25 checks passed, two failed.

- ``electrical``: data slew over 0.32 ns at one pin, ``eco_close_split_0/A``: 0.3864 ns at SS,
  0.3433 ns at TT, 0.3248 ns at FF, in both modes. Capacitance passed (worst 15.72 fF at
  ``hold7707/Y`` against 23.04 fF).
- ``ir``: the drop passed, 0.342% on VDD (2.40 mV at ``clkbuf_leaf_26_clk``) and 0.349% on VSS
  (2.44 mV at ``clkbuf_4_9_0_clk``) against 0.4%, on the peak workload's full-load window (157,269
  to 179,489 ns), with 13.36 mW of power. The item failed only because the pending row
  ``xbar_tile:ir`` (run 23-2's 0.541%) had nothing left to excuse; the row is removed.
- Passed, among the rest: setup +7.1 ps at SS (``eg_ready`` to ``u_egress.read_pointer[1]``),
  hold +7.9 ps at SS and +7.1 ps at TT (``row_data[140]``) and +6.0 ps at FF, port skew 51.3 ps at SS against
  55.6 ps, clock-pin slew 55.5 ps at TT against 60 ps, DRC, LVS, equivalence, gate-level
  simulation, power.

The ``--record`` figures that the run wrote to ``runs/signoff.csv`` were not kept, since the run
did not pass.

Run 27-2: the split's input net (probe)
---------------------------------------

On run 26-8's extraction (OpenROAD, SS Liberty, ``func`` constraints), the closing stage's copy
of ``place2639`` (a BUFx3 on SL that drove 11 loads up to 53.8 um away) was driven from
``place2639``'s own input net, whose driver ``_23267_`` (OR3x4 on R) then carried 50.3 fF
as far as the copy at (42.8, 144.6). The copy's input read 386.4 ps and ``place2639/A``
294.8 ps. With ``_23267_`` on L the copy's input read 362.0 ps, and on SL 348.5 ps: the load
is the wire to the copy, and no flavour of the driver mends it. The second split
(``place2585``, copy ``eco_close_split_1``) read 285.4 ps at its input.

The closing stage (``flow/scripts/tile_eco_close.tcl``) now drives the copy from the buffer's
output and places it midway between the buffer and the far loads' centre, so that the input net
keeps its wires.

Run 27-3: the closing stage with the copy behind the buffer
-----------------------------------------------------------

``make tile`` on 3b7f3a2 ran the closing stage again from run 26-8's last stage and wrote the
views (8 threads, 31 min). The stage's swaps were run 26-8's; the copies stood at (37.6, 126.5)
and (28.7, 127.6), 4 nets were routed again, 0 violations. This version of the stage then
extracted the layout in its own session, read that SPEF at every corner and ran its slew pass
again: it printed 19 pins over 300 ps, among them ``place2639``'s loads at 356.2 ps, the value
before the split. A SPEF read over nets that already had parasitics did not replace them, so
those figures were stale. The flow's final report, extracted in a session of its own, gives the
real ones: on it (OpenROAD, SS Liberty, ``func`` constraints) ``eco_close_split_0/A`` read
149.2 ps, the loads of ``place2639`` at most 155.5 ps and those of its copy 59.0 ps,
``eco_close_split_1/A`` 99.5 ps, ``place2585``'s loads at most 108.6 ps and its copy's
147.2 ps, and no pin was over the Liberty limit.

The in-session extraction was taken out of the stage again, and its report says once more that
the split nets are timed on their old wires. Against run 26-8's views, the three Liberty views
differ by at most 2.15 ps at SS, 1.28 ps at TT and 0.91 ps at FF, all at the clock-to-output
arc of ``chain_out_data[4]``; the LEF abstract is the same. The top's run 27-5 had copied
run 26-8's views at its floorplan stage, before these.

Run 27-4: the closing stage as committed
----------------------------------------

``make tile`` with the stage as committed (the in-session extraction taken out) ran the closing
stage again from run 26-8's last stage (8 threads, 35 min): the same swaps and splits, 4 nets
routed again, 0 violations; the flow's final report read setup +7.6 ps at SS and hold +8.0 ps at
SS. The three Liberty views and the LEF abstract are byte for byte those of run 27-3.

Run 27-5: the top on the tile's run 26-8 views, through detailed routing
------------------------------------------------------------------------

``make xbar_top-route`` on 38bc9ac's top flow (10 threads), started at 15:05 with the views of
run 26-8's tile, which its floorplan stage copied before runs 27-3 and 27-4 replaced them (the
differences are under run 27-3). Global route at 15:43: 50,469 cells, no overflow, setup 0.0 ps
at SS and hold +5.6 ps at FF on the fitted layer capacitance, mean clock latency 595.6 ps at
SS, clock-pin slew 51.8 ps at SS. Detailed route 15:58 to 17:39: 25,884 violations after the
first pass, 0 after the eighth. The route stage's extraction, read by the slew stage: setup
-14.4 ps at SS, hold -3.0 ps at SS and -10.7 ps at FF, 79 data pins over 300 ps, no clock pin
over 58 ps.

Run 27-6: the tile's whole sign-off run on run 27-4
---------------------------------------------------

``signoff run signoff/xbar_tile.toml -j 4 --record`` on run 27-4's ``eco_close`` (the flow of
10bf3ae), about 30 min: **SIGNOFF PASS xbar_tile: 27 passed**. Setup +8.1 ps at SS
(``eg_ready`` to ``u_egress.read_pointer[1]``), output setup +43.1 ps at SS; hold +6.0 ps at FF
and output hold +3.5 ps at FF (``u_select.grant[2]`` to ``credit_out[2]``); data slew 0 pins
over 0.32 ns, worst 0.310 ns at SS (``_22732_/A``); clock-pin slew 55.5 ps at TT, 0 of 8,875
pins over 60 ps; port skew 51.0 ps at SS against 55.6 ps; IR drop on the peak workload's
full-load window 0.342% on VDD and 0.349% on VSS against 0.4%; power 13.36 mW at TT over the
window (clock 5.49 mW, leakage 0.08 mW); DRC 0 of 258 rules, LVS clean (0 of 30,332 nets
open), gate-level simulation and equivalence passed. Its figures are in ``runs/signoff.csv``.

Run 27-7: the top's post-route slew stage on run 27-5
-----------------------------------------------------

``flow/scripts/top_eco_slew.tcl`` with its data target at 300 ps: it buffered the 79 pins,
sharing nets of 52 to 109 loads out to as many as eight new buffers (``net14004``, 109 loads,
near (465, 183) um), repaired hold with 21 cells and then 2 delayed endpoints (hold +2.1 ps at
FF estimated), and routed 542 nets again (432 of them nets of cells abutting the new ones). The
route ended with 1,326 violations after 64 passes (560 shorts, 370 end-of-line keep-outs, 323
spacing), most within 25 um squares round (425, 175) to (450, 200) um, (25, 25) um and (100,
25) um, where the new buffers stood in the row-bus bands; the stage failed (17:43 to 18:52).

Run 27-8: sign-off's power, IR, timing and clocks on run 27-5's route stage
---------------------------------------------------------------------------

``signoff run signoff/xbar_top.toml -D top_variant=base --only power,ir,slack,electrical,clocks
-j 12`` on the route stage's layout, with the tile's final views (run 27-4) and its final GDS,
9 min:

- power 181.9 mW at TT over the peak workload's full-load window (SRAMs 143.4 mW by the
  limits' per-macro figure and their views, the top's own clock 11.9 mW); IR drop 1.862% on VDD
  (13.0 mV at a clock buffer of the east2 tap, (452.5, 141.2) um) and 1.741% on VSS (12.2 mV at
  ``hold17356``, (36.9, 32.4) um) against 2.0%, passed;
- clocks passed: clock-pin slew 44.6 ps at TT, port skew 35.1 ps at SS for ``clk`` and 11.1 ps
  for ``cfg_clk``; the item failed only on the stale pending row ``xbar_top:clocks``, which is
  removed;
- slack open: setup -14.5 ps at SS (11 of 25,532 endpoints, ``u_tile2/credit_out[3]`` to
  ``g_shaper[3].u_shaper.credit_pulse[2]``), hold -3.1 ps at SS (``in_dest[2]`` into
  ``g_shaper[0]``) and -10.7 ps at FF (14 endpoints, ``g_shaper[7].u_shaper.row_data[13]`` to
  ``u_tile5/row_data[461]``), shift alike;
- electrical open: one data pin over 0.32 ns, ``_37223_/A`` at 0.331 ns at SS (run 19-5 had 69).

``scripts/ir_sum.py`` on runs 27-6 and 27-8: IR SUM PASS, worst 0.750% at ``u_tile0`` VSS (tile
0.349% + top 0.401%) at the workload's power, 0.937% at 1.25 times against 3%.

From run 27-7 against run 27-8: of the 79 pins that the slew stage buffered from 300 ps, sign-off
put one over 320 ps. The stage's data target is now 315 ps (5 ps inside the limit, since the
stage reads the routed top's own extraction), so that it touches only pins near the limit.

Run 27-9: the top's slew stage with the 315 ps target (probe)
-------------------------------------------------------------

``flow/scripts/top_eco_slew.tcl`` of 6a322ff on run 27-5's route stage, run by hand with the
Makefile's command for the stage (10 threads; no stamp is written outside ``make``). At 315 ps
the stage read 12 pins over its target on the routed extraction (sign-off: one over 320 ps); it
still shared out ``net14004`` (109 loads) to 8 buffers and added 3 more buffers on three small
nets, then 21 hold cells and 2 delayed endpoints, as in run 27-7: 38 new or resized cells, 273
nets routed again (209 of them nets of abutting cells). The incremental route read 3,235
violations after its first pass, 703 after the fourth, and 683 or 684 from the fifth to the
34th, when it was stopped (19:47 to 21:24). The stage does not converge on this layout with
these cells either; neither the number of slew pins nor the number of nets decides it, and the
violations were not located, since the router writes its report only at its end.
