The tile's closing stage, and the top's tree stage on the new tile
==================================================================

Runs 22-1 to 22-3 continue from run 21-2 (the tile's last stage, variant ``eco_final``), in the
copy of the tile's build folder of runs 21-1 to 21-3, bound over ``build/xbar_tile`` for each
run's processes alone (a private mount namespace), while the main build folder kept the tile
of run 20-8 and the top of run 21-4 on it. Run 22-4 builds the top again on the new tile's
views in a copy of its own build folder, bound in the same way.

Why the last stage failed sign-off (run 21-3)
---------------------------------------------

Port skew at SS. The three port registers ``u_select.grant[0]``, ``[1]`` and ``[3]`` hang on one
leaf buffer of the register tree, ``clkbuf_leaf_8_clk_regs`` (a ``BUFx24`` on SLVT, 19 sinks),
whose sinks the probe read at 328 to 330 ps at SS against a mean of 385.5 ps over the 8,875
registers: 57.8 ps early against 5% of the period (55.6 ps). A second leaf buffer,
``clkbuf_leaf_51_clk_regs``, holds the next earliest port registers. Every sink of leaf 8 has
at least 40 ps of hold slack on its data input and the tightest path from one of them (Q of
``g_input[3].u_xpq.head[0]``) 17 ps of setup slack, so the leaf can be made later by several
picoseconds.

Slew at SS. The nine pins over 320 ps sit behind four drivers:

- ``place2585``, a repair ``BUFx5`` on LVT driving 18 loads of ``net2584`` spread over 25 x 47 um
  (six of the nine pins, 319 to 347 ps);
- ``hold7687`` and ``hold7658``, ``HB4xp67`` delay cells on RVT put by the last stage's hold
  repair about 10 um from their one load each (375 and 316 ps), with 127 and 135 ps of hold
  slack left at their loads;
- the QN output of ``g_input[5].u_xpq.g_slot[1].g_beat[2].data[50]``, a scan register whose
  scan-out runs 85 um to the next register's scan input (320 ps).

The flavours of a cell share footprint and pins, so a swap changes no placement and no wire.

Run 22-1: the closing stage, first version (variant ``eco_close``)
------------------------------------------------------------------

``flow/scripts/tile_eco_close.tcl`` in its first version: threshold-voltage swaps for port skew
(leaf buffers whose port registers are off the mean, to a slower or faster flavour) and for
slew (drivers of pins over 300 ps to a faster flavour), each kept only if it brings its figure
closer, keeps setup at SS at 3 ps or its value before, and keeps hold at 3 ps at every corner;
then a larger size for a buffer already on SLVT that still drives a pin over 300 ps. On 4
threads::

    tile close: before     WC setup      4.0 ps, hold      7.1 ps
    tile close: before     BC setup    202.2 ps, hold      2.6 ps
    tile close: before     port skew 57.8 ps (target 53.5, bar 55.5) over 895 port registers
    tile close: clkbuf_leaf_8_clk_regs             BUFx24_ASAP7_75t_SL -> BUFx24_ASAP7_75t_L, port skew 57.8 -> 57.7 ps
    tile close: clkbuf_leaf_51_clk_regs            BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R, port skew 57.7 -> 52.4 ps
    tile close: place2585                          BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL, slew 347.2 -> 336.3 ps
    tile close: g_input[5].u_xpq.g_slot[1].g_beat[2].data[50]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, slew 320.3 -> 278.5 ps
    tile close: hold7687                           HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, slew 375.2 -> 307.0 ps
    tile close: hold7658                           HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, slew 315.7 -> 258.1 ps
    tile close: hold7687                           HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL, slew 307.0 -> 266.6 ps
    tile close: place2585                          BUFx5_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, slew 336.3 -> 299.6 ps (estimated on the old wires)
    tile close: place3029                          BUFx12_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, slew 313.4 -> 307.1 ps (estimated on the old wires)

(The count of port registers is the stage's own: registers on paths from the data inputs or to
the outputs, 895; sign-off counts 896.) A trial of the same script with a target 5 ps inside the
bar and setup allowed down to 0 ps also swapped leaf 8 on to RVT and took setup at SS to 0.2
ps; it was stopped before routing, and the targets became 2 ps inside the bar and 3 ps of setup.
The two resized buffers moved in legalization and their four nets were routed again: 365
violations after the first pass, 0 after eight passes, about 70 minutes on 4 threads, most of
it the router's pin access and its first pass over the whole tile.

On the extraction the gate read setup +5.6 ps at SS and hold +2.6 ps at FF. The whole sign-off
run (``signoff run signoff/xbar_tile.toml -D variant=eco_close -j 4 --record``, the tile's two
pending rows left out of ``signoff/pending`` for the run, since both items now pass):

    SIGNOFF FAIL xbar_tile (not signed off): 26 passed; failed: electrical
    fail slew/func/SS: 1 pins over; worst _25868_/B1 0.3244 ns (at most 0.32)
    fail slew/func/FF: 2 pins over; worst _25868_/B1 0.3309 ns (at most 0.32), _25738_/B1 0.3256 ns (at most 0.32)
    pass port_skew/func/SS/clk 0.052368 ns (at most 0.05555), u_select.grant[1]$_SDFF_PN0_/CLK at 0.3331, mean 0.3855
    pass drop/VDD 0.395 % (at most 0.4), 2.76 mV at clkbuf_leaf_43_clk_regs (47.844, 27.81)
    pass drop/VSS 0.34886 % (at most 0.4), 2.44 mV at clkbuf_leaf_43_clk_regs (47.844, 27.54)
    pass setup/func/SS 0.005062 ns, eg_ready to u_egress.read_pointer[1]$_SDFFE_PN0P_/D
    pass hold/func/SS 0.006379 ns, row_data[152] to g_input[2].u_xpq.pin_data[24]$_DFF_P_/D

Hold at FF +2.4 ps in both modes, power 7.27 mW, clock slew 56.5 ps at TT; DRC, LVS, IR,
equivalence, gate-level simulation, bench, coverage and mutants pass. ``runs/signoff.csv`` was
put back after the run. The two pins left are loads of ``net2584``: the ``BUFx24`` in place of
the ``BUFx5`` moved in legalization, its net was routed again, and the far loads read 324 to 331
ps on the extraction. The net is bound by its wire, not its driver: 18 loads up to 71 um from
the buffer.

Run 22-2: the closing stage with net splitting
----------------------------------------------

The resize step became a split: a buffer on SLVT that still drives a pin over 300 ps gets a copy
of itself, driven from its input net and placed at the centre of the farther half of its
loads, which move to the copy; the copy is legalized and the three nets are routed again.
Run as variant ``eco_close2`` in the copy::

    tile close: place2585                          BUFx5_ASAP7_75t_SL: 9 of 18 loads, up to 71.1 um away, moved to a copy at (37.3, 146.2)
    tile close: place3029                          BUFx12_ASAP7_75t_SL: 3 of 7 loads, up to 67.4 um away, moved to a copy at (33.5, 121.3)
    tile close: 6 nets to route again

Its incremental route took seven passes (458, 116, 61, 7, 5, 5, 0 violations), 51 minutes on 4
threads. The stage's own figures after it, with the split nets timed on their old wires::

    tile close: 9 cells on another threshold voltage, 2 nets split
    tile close: after      WC setup      4.0 ps, hold      7.1 ps
    tile close: after      BC setup    202.2 ps, hold      2.6 ps
    tile close: after      port skew 52.4 ps (target 53.5, bar 55.5) over 895 port registers

The final report's extraction, with the gate that fails on negative slack::

    cells 30167, cell_area_um2 6318.3, slvt_pct 5.0, drc_markers 0
    setup_wns_ps_WC 3.7   setup_wns_ps_TC 145.8   setup_wns_ps_BC 202.0
    hold_wns_ps_WC 7.1    hold_wns_ps_TC 6.1      hold_wns_ps_BC 2.6
    clock_slew_ps_TC 56.6

Run 22-3: the tile's whole sign-off run on the closing stage
------------------------------------------------------------

``signoff run signoff/xbar_tile.toml -D variant=eco_close2 -j 4 --record`` in the copy, without
the tile's two pending rows::

    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    pass drop/VDD 0.395 % (at most 0.4), 2.76 mV at clkbuf_leaf_43_clk_regs (47.844, 27.81)
    pass drop/VSS 0.34886 % (at most 0.4), 2.44 mV at clkbuf_leaf_43_clk_regs (47.844, 27.54)
    pass port_skew/func/SS/clk 0.052389 ns (at most 0.05555), u_select.grant[1]$_SDFF_PN0_/CLK at 0.3331, mean 0.3855; 0 of 896 port registers over
    pass slew/func/TT 56.567 ps (at most 60), g_input[7].u_xpq.g_slot[1].g_beat[2].data[55]$_DFF_P_/CLK; 0 of 8875 pins over
    pass slew/func/SS 0 pins over; worst eco_close_split_0/A 0.3049 ns (at most 0.32)
    pass setup/func/SS 0.003739 ns (at least 0), u_select.grant[6]$_SDFF_PN0_/QN to u_egress.eg_data[19]$_DFFE_PP_/D
    pass hold/func/FF 0.005774 ns (at least 0), g_input[3].u_xpq.g_slot[1].g_beat[3].data[4]$_DFF_P_/QN to g_input[3].u_xpq.g_slot[0].g_beat[2].data[4]$_DFF_P_/SI
    pass output_hold/func/FF 0.001977 ns (at least 0), u_select.grant[2]$_SDFF_PN0_/QN to credit_out[2]
    pass total 7.267 mW on the run test=workload, mode func, corner TT

DRC, LVS, equivalence, gate-level simulation (20 runs), bench, coverage, mutants and the other
checks pass; its figures are in ``runs/signoff.csv``. The margins are thin: 3.7 ps of setup
at SS, 2.0 ps of output hold at FF, 0.005 points of IR on VDD (at a leaf buffer on the tile's
east edge, 0.1 um from the boundary) and 3.2 ps of port skew.

The closing stage's layout was then adopted into the main build folder as the variant
``eco_close``, which ``make tile`` now builds after ``eco_slew``, ``eco_rail`` and
``eco_final``: the copy's ``eco_final`` and ``eco_close2`` results, reports and logs were copied
to ``eco_final`` and ``eco_close``, its timing views (one session a corner, variant
``eco_close2``) to ``build/xbar_tile/abstract``, and the stamps of the rail, last, closing and
view stages were made by hand with the hashes of this commit's scripts. The closing stage's
script differs from the one that ran only by three reflowed comment lines; the rail stage's
differs from run 21-1's by its messages and comments (runs/21_tile_final.rst). The copy's
``eco_rail`` database was deleted at 15:44 by a make in the copy that started the rail stage
again after the chain changed; it was stopped at once, and only that stage's logs remain. The
last and closing stages read nothing of it. ``make tile`` from a clean checkout builds every
stage again. A second whole sign-off run on the main build folder's ``eco_close``, the same
files (``signoff run signoff/xbar_tile.toml -j 4 --record``, run 22-5), ended ``SIGNOFF PASS
xbar_tile: 27 passed`` with the same figures; its output replaces run 22-3's in
``build/signoff/xbar_tile``, which the flat checks read.

Why the tile's chain is long
----------------------------

``make tile`` now runs seven post-route stages. On 8 threads the route stage took about 2 h
(run 20-1), the first post-route stage 1 h, the hold and slew stages 15 and 40 min, the rail
stage 2 h 11 min and the last stage 1 h 43 min (runs 21-1 and 21-2, beside the top's route) and
the closing stage about 1 h on 4 threads: the whole tile takes about 9 to 10 hours from a clean
checkout. Each incremental route pays the router's pin access over the whole tile (16 to 18
minutes on 4 threads) and a first pass over every gcell, whatever the number of nets. The rule
of the rail stage belongs in the tree stage (review case R22), where it would save the rail and
last stages; that needs the tile built again.

Run 22-4: the top's tree stage on the new tile, with far sinks moved
--------------------------------------------------------------------

The top's tree stage (``flow/scripts/top_cts_post.tcl``) now moves, before the taps are
balanced, the sinks of a leaf net that lie farther than 30 um from the leaf buffer to a sibling
buffer of the same cell at their centre, off every macro, as the post-route slew stage did on
run 21-4 for the g_shaper[5] beat registers. Built from the floorplan on the new tile's views
(``make xbar_top-global-route TOP_CORES=8`` in a copy of ``build/xbar_top`` whose synthesis was
copied from the main build; the tree stage on the views of run 22-1 first, then again from the
floorplan on those of run 22-2)::

    xbar_top tree: 7 sinks of clknet_3_6__leaf_g_shaper\[5\].u_shaper.g_buffer\[0\].g_beat\[0\].beat_clk farther than 30 um from clkbuf_3_6__f_g_shaper\[5\]... moved to a sibling BUFx24_ASAP7_75t_L
    xbar_top tree: 16 leaf nets with sinks farther than 30.0 um

The tree stage's gate::

    setup_wns_ps_WC 0.0, hold_wns_ps_WC 12.0, setup_wns_ps_BC 0.0, hold_wns_ps_BC 9.9
    mean_latency_ps_clk_WC 623.4, mean_latency_ps_cfg_clk_WC 632.6
    clock_slew_ps_WC 43.4 (run 20-10: 66.6 ps)

Its global-route stage then read, on the routes' parasitics after the repair session::

    cells 50566, slvt_pct 6.7, row_crossing_nets 0
    setup_wns_ps_WC -1.7   hold_wns_ps_WC -0.7
    setup_wns_ps_BC 0.0    hold_wns_ps_BC -13.9 (TNS -49.5)
    mean_latency_ps_clk_WC 631.4, mean_latency_ps_cfg_clk_WC 664.2
    clock_slew_ps_WC 50.4

with 12 pins over 320 ps (the worst ``_36967_/A`` at 377 ps, then ``input608/A``, and the scan
enables of ``u_timebase`` and ``u_cfg`` registers in the configuration region at 320 to 329
ps). The hold misses at FF run from input ports into the ingress registers of
``g_shaper[7]`` and ``g_shaper[0]``: ``in_data[478]`` to ``g_shaper[7].u_shaper.ingress_data[30]``
at -13.9 ps, whose clock arrives at 452.4 ps against 378.8 ps at the port's reference register,
74 ps later: the capture register hangs on the ``north6`` tap, eight trunk stages and seven
pad stages from the root, the reference register on the ``east1`` tap, four trunk stages and
eleven pads. The taps' own report (``FLW-0944``) shows their spread grown against run 20-10::

    run 22-4  taps at tree:      WC 596.0 to 654.1 ps; BC 380.8 to 423.8 ps
    run 22-4  taps at repaired:  WC 598.1 to 671.7 ps; BC 389.3 to 434.0 ps
    run 20-10 taps at tree:      WC 624.8 to 667.0 ps; BC 394.3 to 430.9 ps
    run 20-10 taps at repaired:  WC 617.4 to 663.9 ps; BC 396.3 to 433.3 ps

Tap by tap at the tree stage (``FLW-0945``), against run 20-10: the west taps within 7 ps
(``west3_gates`` and ``west3`` aside), every east and north tap 20 to 55 ps earlier at SS with
one pad stage fewer, the south taps 4 to 38 ps earlier, and two gated taps' sinks shared out
differently (``north6_gates`` 384 to 192 sinks, ``north7_gates`` 214 to 406). One pad stage is
about 14 ps at SS, so most of the change lies in the trunk or the leaf trees, not in the pads.

Run 20-10 at the same stage read hold +0.4 ps at FF and one pin over 320 ps.

Run 22-6 took the far-sink step out of the question: the same tree stage on run 22-4's placement,
in another copy of the top's build folder, with a copy of ``top_cts_post.tcl`` whose reach was
100 mm bound over the script for that run alone (``make xbar_top-cts TOP_CORES=8``)::

    xbar_top tree: 0 leaf nets with sinks farther than 100000.0 um
    xbar_top taps at tree: latencies WC 596.1 to 650.4 ps; BC 380.8 to 418.3 ps
    setup_wns_ps_WC 0.0, hold_wns_ps_WC 11.9, hold_wns_ps_BC 10.0
    mean_latency_ps_clk_WC 621.3, clock_slew_ps_WC 61.5 (g_shaper[5] beat registers)

The taps spread as with the step (596.0 to 654.1 ps at SS), and without it the far beat
registers of g_shaper[5] are back at 61.5 ps of clock slew at SS. The wider spread comes with
the new tile's views or the placement made on them, not from the far-sink moves.

A probe of both tree-stage databases (placement parasitics, the clock on M5, as the stage gate
times them) read the trunk's own arrival at SS: ``clktrunk_west_2`` 118.7 ps on run 20-10 and
115.6 ps on run 22-4, but ``clktrunk_east_4`` 203.2 and 183.6 ps, ``clktrunk_tap_east1`` 527.0 and
490.2 ps, ``clktrunk_tap_north6`` 537.8 and 501.4 ps. The trunk cells, their sites and their
loads by cell are the same in both; the first pad stage of each tap on the east trunk's nets
stands at y = 29 to 30 um on run 20-10 and at y = 14 to 16 um on run 22-4, beside the trunk
at y = 17 um, so the east trunk's nets are shorter and faster, and the balance, which adds
whole pad stages of about 14 ps at the worse corner, left the east taps early. The pads'
places, and a balance that trims the remainder, are for the next build; the top is not routed
on run 22-4.

Two other changes were tried in the global-route stage's repair and taken out again before
the run above. A hold margin of 20 ps there (against the 10 ps of the flow), meant to carry the
10.3 ps by which hold at FF fell from the global route to the extraction on run 21-4, found
7,390 endpoints under it (941 at 10 ps) and had put 2,834 delay cells in before it was stopped;
on the tile a 12 ps margin had already kept the router from converging. A second slew repair
after the hold repair rested on the guess that the hold repair's weak delay cells drove the
slow nets of run 21-4; a probe of their drivers found 4 delay cells among 47 nets (26 small
repair buffers from placement, 12 inverters and flops, 3 large repeaters), so it was dropped.

The main build's top of run 21-4
--------------------------------

Its slew stage (``make xbar_top-route TOP_CORES=10``, variant ``eco_slew``) met the missing
access point of run 20-4 again (``DRT-1231`` on the scan input of
``g_shaper[5].u_shaper.row_data[45]``), freed 36 nets round it and routed again: 11,080
violations after the first pass, 5,761 at 70% of the second. It was stopped there, after 2 h 56
min, since the top is to be built again on the new tile's views.
