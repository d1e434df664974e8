The tile's sign-off on its final layout, and the closing stage's split again
============================================================================

Run 27-1 is the first whole sign-off run on the tile's final layout (run 26-8). Its one real
miss came from the closing stage's own net split, which the stage does not time after it
routes; the stage was changed (run 27-2 and the stage's header) and run again.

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
