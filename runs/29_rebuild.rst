Both levels built again on a new machine, and the top's flow for its final layout
=================================================================================

The build folder of this machine held no layout, so the tile was built again from its RTL with
the flow as committed, and the top's flow was changed for the layout on which it is to be
signed off. The tile's flow and RTL have not changed since run 27-4, so every stage stamp of
``make tile`` is the one that run 27-4's build wrote (synthesis ``synth-bd8a2fe3eec7c8ff`` to
abstract ``abstract-cde9c8f66d296d0d``).

Run 29-1: the tile from RTL, 8 threads
--------------------------------------

``make tile`` at 6394574 from an empty build folder, started at 01:02. Stamps written (UTC,
from the stamp files): synthesis 01:03, floorplan 01:05, global placement 01:07, placement
01:10, tree 01:13, global route 01:22, detailed route 02:13, ``eco`` 02:48, ``eco_vt`` 02:54,
``eco_hold`` 03:11, ``eco_slew`` 03:39, ``eco_grid`` 03:57, ``eco_grid_vt`` 04:02 (3 h 00 min from
the start, against 3 h 34 min in run 25-1), ``eco_rail`` 05:42, ``eco_final`` 06:27,
``eco_close`` 06:52 and the abstract with its three timing views 06:53: 5 h 51 min in all.
The closing stage's gate read run 27-4's figures: setup +7.6 ps at SS, +144.8 ps at TT and
+200.7 ps at FF, hold +8.0 ps at SS, +7.1 ps at TT and +3.8 ps at FF, clock-pin slew 55.5 ps at
TT, 30,135 cells, 0 DRC markers. The tile's whole sign-off run on this layout (run 29-3) and the top's ``make
xbar_top-route`` on the flow of 8e46ede were started at 06:55.

The rail stage's route went from its first pass to 2 violations, and its move session
(``flow/scripts/tile_eco_rail_move.tcl``) ended at 0 violations. Its gate
(``check_route.summary`` of ``eco_rail``) read the figures of run 26-8's rail stage: setup
+7.6 ps at SS, hold +7.9 ps at SS, -1.2 ps at TT and -8.8 ps at FF, clock-pin slew 55.5 ps at
TT, 30,002 cells, 0 DRC markers.

Run 29-3: the tile's whole sign-off run on run 29-1
---------------------------------------------------

``signoff run signoff/xbar_tile.toml -j 4 --out`` (a folder outside the checkout; without
``--record``) on run 29-1's ``eco_close``, beside the top's build, 34 min: **SIGNOFF PASS
xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults**.
Gate-level simulation passed 24 of 24 items: every run of the bench of 9dafffd, with
``test=single_stream`` at 266,829 cycles, on the synthesised and the final netlist, from three
random starts and from all ones. The figures are run 27-6's: setup +8.1 ps at SS, hold +3.5 ps
at FF, port skew 51.0 ps at SS, clock-pin slew 55.5 ps at TT, power 13.36 mW, IR drop 0.349%
(worst rail), 0 DRC violations; the record check passed 48 of 48 items against
``runs/signoff.csv``. Sign-off noted ``the runs took 41 s in all; over 40 s makes gatesim and
mutants slow``.

Run 29-2: gate-level simulation of the tile's synthesised netlist
-----------------------------------------------------------------

``signoff run signoff/xbar_tile.toml --only gatesim -j 4`` while run 29-1 was at its tree stage,
so only the synthesised netlist existed: all 12 runs passed on it from three random starts and
from all ones, ``test=single_stream`` (266,829 cycles) among them; 205 s in all. The item for
the final netlist failed, since no routed tile existed then. This is no sign-off of gatesim.

The top's synthesis
-------------------

``make xbar_top-synth`` at 6394574 beside run 29-1: 39,554 cells, as on the RTL of e43c7fc.

The top's flow for its final layout (8e46ede)
---------------------------------------------

The post-route slew stage with cells (``flow/scripts/top_eco_slew.tcl``) is out of the flow,
since its incremental routes did not converge on any routed top (runs 20-4, 21-5, 26-3, 27-7,
27-9). On run 27-5, global route read hold +5.6 ps at FF and the extraction -10.7 ps, and setup
0.0 and -14.4 ps at SS. So:

- the global-route repair (``flow/scripts/top_grt_repair.tcl``) now runs the tree stage's
  endpoint hold repair (``flow/scripts/top_cts_hold.tcl``) again on the routes' parasitics with
  a margin of 20 ps (``TOP_GRT_HOLD_MARGIN``), before detailed routing;
- the threshold-voltage stage (variant ``eco``) reads the route stage directly and, after its
  hold and setup rounds, moves the driver of each data pin over 315 ps to a faster flavour, up
  to two steps, keeping a swap only where the pin's slew falls, setup at SS does not fall and
  hold keeps its target. It adds no cell, so nothing is placed or routed again.

Neither change had run on a layout when it was committed.

Run 29-4: the top on the flow of 8e46ede, as far as it got
----------------------------------------------------------

``make xbar_top-route`` (10 threads), started at 06:55 on run 29-1's views. Placement gate:
setup -0.0 ps at SS, hold -7.3 ps at FF (ideal clocks), 43,575 cells. Tree stage gate: 49,206
cells, setup 0.0 ps at SS and FF, hold +15.1 ps at SS and +10.0 ps at FF, clock-pin slew 46.5 ps
at SS. Global route: the repair session's full route left setup -203.7 ps and hold -18.3 ps
before its repairs, and 0.0 ps and +2.4 ps after them (56,049 cells). The new hold step with
its 20 ps margin was still in its first round at 08:05, past 1,000 inserted cells (the log's
RSZ-0069 warnings, one for each insertion, reached their limit of 1,000); how many endpoints it
found and what it did to setup was not yet printed. The run stopped with the session, so the
stages up to the tree stage stand in the build folder and the global-route stage runs again
from them.

A margin that puts over 1,000 cells ahead of endpoints costs area and routing in the row-bus
bands; whether it does better than a smaller margin has not been judged.
