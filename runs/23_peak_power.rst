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

The seven post-route stages followed in the same make (run 23-3). The first two read the
figures of runs 20-5 and 20-6 again: setup -127.1 ps at SS after the post-route change, then
+6.3 ps at SS and hold +3.1 ps at FF after the threshold-voltage stage, 1 h 24 min after the
route stage, and the hold stage read run 20-7's hold of +17.3, +11.4 and +6.0 ps at SS, TT and
FF 32 minutes later, and the slew stage run 20-8's figures (setup +5.3 ps at SS, hold -3.0 ps
at FF, clock slew 56.2 ps at TT) at 06:38, 4 h 51 min after the make started. The rail, last
and closing stages were still running when this record was written; the rail and last stages
alone took 3 h 54 min in runs 21-1 and 21-2.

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
and 2.6 mV, except in the two columns from x = 46 um, at 3.8 mV. The M5 strap pairs repeat every
5.4 um from x = 1.68 um (``VSS``) and 1.87 um (``VDD``), 1.1 um from the core's west edge (x =
0.54 um), so the last pair ends at x = 45.19 um and the 3.6 um strip from there to the core's
east edge (x = 48.76 um) is fed only along the M1 and M2 rails from one side. The same strip
held the worst node of the final layout's whole-run figure (0.395%, a leaf buffer 0.1 um from
the east edge). A probe of the floorplan database lists 32 M5 pin shapes east of x = 43.5 um,
24 of them east of the last pair (x = 45.36 to 48.62 um), so a strap pair in the strip must be placed between
pins or move some of them, and the tile's pins stand where the top's abstract expects them.

Run 23-6 is a probe of the cure, not a sign-off figure. On copies of the route stage's
database we deleted the supply wiring, rebuilt the grid with pdngen from the flow's grid
commands with one change each, and ran OpenROAD's ``analyze_power_grid`` with run 23-2's
instance powers, feed points and layer resistances. Signal wires were left as they were, so no
conflict between a new strap and a signal wire was judged.

.. list-table:: Worst static drop at the peak workload's power, probe of the route stage (mV)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Grid
     - ``VDD``
     - ``VSS``
     - M5 pins under a strap
   * - The flow's grid (control)
     - 3.79
     - 3.28
     - 0 of 323
   * - Strap pairs centred in the core (first ``VSS`` strap at x = 2.835 um)
     - 2.68
     - 2.71
     - 22 of 323
   * - The flow's grid and one more pair at x = 47.952 um (``VSS``) and 48.144 um (``VDD``)
     - 2.55
     - 2.59
     - 0 of 323

The control gives sign-off's figures exactly. The extra pair fits the 0.456 um gap between
the M5 pins at x = 47.88 and 48.336 um, so no pin moves, and it brings both rails to 0.37%
against 0.4%. Centring the pairs helps less and lands 22 pin shapes under a strap.

Not done. The final layout (``eco_close``) has not been measured on the window, and the rail
stage moves only trunk buffers, so the miss is expected there as well. The extra strap pair of
run 23-6 changes the floorplan and with it every later stage of the tile. The miss stands as
the pending row ``xbar_tile:ir``. The top has not been measured on the window, since no top has
been laid out on the current RTL. Its drop of run 19-5 (1.76% on ``VSS`` against 2.0%) was taken
at the whole run's power, and if the top's power rises as the tile's did, its drop would pass
2.0% too.

Run 23-4: the top's tap balance on a scratch build
--------------------------------------------------

The top's global route of run 22-4 missed hold at FF by 13.9 ps on taps that the tree stage's
balance left 20 to 37 ps early at SS. To try the balance while the tile's post-route stages ran,
we wrote the tile's views from its route stage (one session a corner) into a scratch copy of
the project with the current RTL, and built the top there through placement (43,371 cells,
setup 0.0 ps at SS, the new handshake logic of ``xbar_cfg`` off every critical path) and three
versions of the tree stage. These views are not the signed-off tile's, so the absolute
latencies do not carry over, but every version met the same views.

.. list-table:: Taps after the tree stage's balance (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Balance
     - SS
     - FF
   * - (a) The flow's two rounds towards the latest tap, then a flavour trim of the pads
     - 564.9 to 636.5
     - 361.4 to 416.4
   * - (b) Up to five rounds towards the latest tap, each tap on the step its own pads gave
     - 511.4 to 801.6
     - 293.4 to 500.5
   * - (c) Up to four rounds towards the latest tap before the first, pads given back on
       overshoot, own steps, then the flavour trim
     - 500.2 to 572.9
     - 321.6 to 369.9

The trim measured one pad swap from L to SL at -6.3 ps at SS and -3.3 ps at FF, and to R at
+1.3 ps and -1.1 ps, so R gives an early tap almost nothing and the trim cannot close a gap of
tens of picoseconds. In (b) a few taps overshot, became the latest tap and pulled every other
tap up after them in the next round. In (c) the rounds ended with no change wanted, yet the
report after the trim put the north taps 50 to 70 ps before the south ones.

Run 23-5: the balance without the trim
--------------------------------------

We ran (c) again with the trim replaced by a dump of every tap's latency as the rounds last saw
it and as a fresh measurement after new parasitics. The two agreed to 0.1 ps on all 43 taps, at
542.2 to 579.9 ps at SS, so the disagreement in (c) came from the trim's swaps, and the trim
was dropped. The version now in the flow (``top_clock_balance.tcl``, ``top_clock_taps.tcl``)
keeps the target at the latest tap's latency before the first round, lets a tap give back pads
when it overshoots, moves each tap on the step that its own pads gave in the round before, and
runs up to six rounds until no tap changes. The global-route stage's rebalance
(``top_clock_grt.tcl``) uses the same steps for up to three rounds towards the median tap.

.. list-table:: Scratch top on the tile's route-stage views, current RTL
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Old balance, (a)
     - New balance
   * - Rounds at the tree stage
     - 2 (376, 86 pads)
     - 5 (376, +1/-22, +14, -11, +4 pads), none in the sixth
   * - Taps at the tree stage, SS
     - 564.9 to 636.5 ps
     - 546.5 to 580.2 ps
   * - Taps at the tree stage, FF
     - 361.4 to 416.4 ps
     - 347.4 to 381.6 ps
   * - Tree stage after repair: setup SS, hold FF
     - 0.0, +10.0 ps (51 delay cells)
     - 0.0, +10.0 ps (38 delay cells)
   * - Taps at global route before its rounds, SS
     -
     - 550.1 to 600.2 ps
   * - Taps at global route after its three rounds, SS and FF
     -
     - 559.4 to 589.3 ps, 355.2 to 380.3 ps
   * - Global route after repair: setup SS, hold FF
     -
     - 0.0 ps, -5.1 ps (4 endpoints, input ports into ingress registers)
   * - Clock-pin slew at SS, global route
     -
     - 68.0 ps (a ``g_shaper[6]`` leaf net)

The old balance was stopped in its global route, so the two compare at the tree stage, where
the new one halves the spread at SS. The hold misses at global route are of the same kind as
run 22-4's (-13.9 ps on the signed-off tile's views), smaller, and the clock-pin slew at global
route is above the tree stage's 57.5 ps on these views. These views are not the final tile's,
so the figures show the balance's effect, not the top's closure, which waits for the tile's
final views.
