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
output and places it midway between the buffer and the far loads' centre, so the input net keeps
its wires; after its route it extracts the layout in its own session and runs its slew pass
once more on that extraction, so that the pins it reports afterwards are timed on the split
nets' own wires. ``make tile`` ran the closing stage again from run 26-8's last stage (run
27-3).
