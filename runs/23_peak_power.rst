Power and IR drop on the peak workload, and the tile built again
================================================================

The build folder started empty, so ``make tile`` built the tile again from synthesis at 8
threads on the flow and RTL of its last sign-off (run 22-3). Sign-off now takes power and IR
drop over the full-load window of the workload run. The tile's route stage was the first layout
to reach that measure.

Run 23-1: the tile to its route stage
-------------------------------------

Synthesis to global route took 31 minutes, and detailed routing converged in fourteen passes in
1 h 28 min (26,301 violations after the first, 9 after the twelfth, 0 after the fourteenth). The
extraction read the figures of run 20-1 to the tenth of a picosecond, so the thread count and
the inputs reproduce the layout:

.. list-table:: Route stage on its extraction
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS (ps)
     - -61.9
     - +113.0
     - +185.0
   * - Hold WNS (ps)
     - +0.5
     - -0.2
     - -3.2

The seven post-route stages followed in the same make. They were still running when this
record was written.

Run 23-2: power and IR drop over the full-load window
------------------------------------------------------

``signoff run signoff/xbar_tile.toml -D variant=base --only power,ir`` on the route stage, with
the window that the workload run prints::

   PASS  power        3 of 3 items passed, 1872 s
           note: activity is counted from 157269 to 179489 ns of the run's 253427
   FAIL  ir           0 of 2 items passed, 1974 s
           fail drop/VDD: 0.54143 % (at most 0.4), 3.79 mV at clkbuf_leaf_43_clk_regs (47.844, 27.81)
           fail drop/VSS: 0.469 % (at most 0.4), 3.28 mV at clkbuf_leaf_43_clk_regs (47.844, 27.54)

.. list-table:: Tile power, whole run against the full-load window
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Whole run (run 22-3, ``eco_close``)
     - Window (run 23-2, route stage)
   * - Power
     - 7.27 mW
     - 13.12 mW
   * - Clock network
     -
     - 5.31 mW
   * - Sequential, combinational, leakage
     -
     - 4.59, 3.22, 0.08 mW
   * - Worst static drop
     - 0.395% ``VDD``
     - 0.541% ``VDD``, 0.469% ``VSS``

The window nearly doubles the tile's power. The clock network's share does not follow the
traffic, so the rise comes from the data paths.

Cause of the miss. We read the drop at every cell in ``ir/VDD.voltage.csv``. The worst node,
3.79 mV, is the leaf buffer ``clkbuf_leaf_43_clk_regs`` at x = 47.8 um, with the edge cells
beside it at 3.75 mV. The next worst anywhere in the tile is 2.55 mV (0.36%, a register-tree
buffer at x = 20.1 um), and in 2 um columns across the tile the worst node stays between 0.6
and 2.6 mV, except in the two columns from x = 46 um, at 3.8 mV. The M5 strap pairs start at
x = 1.2 um with a 5.4 um pitch, so the last pair stands at x = 44.4 um, and the 4.3 um strip
from there to the core's east edge (x = 48.76 um) is fed only along the M1 and M2 rails from
one side. The same strip held the worst node of the final layout's whole-run figure (0.395%,
a leaf buffer 0.1 um from the east edge).

Not done. The final layout (``eco_close``) has not been measured on the window, and the rail
stage moves only trunk buffers, so the miss is expected there as well. The grid change that the
cause points to is a strap pair over the east strip, for example by centring the pairs in the
core. It changes the floorplan and with it every later stage of the tile. The miss stands as
the pending row ``xbar_tile:ir``. The top has not been measured on the window, since no top has
been laid out on the current RTL. Its drop of run 19-5 (1.76% on ``VSS`` against 2.0%) was taken
at the whole run's power, and if the top's power rises as the tile's did, its drop would pass
2.0% too.
