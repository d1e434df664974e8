The tile built again on a new machine, and the top's route on scratch
=====================================================================

The build folder under ``/var/cache`` did not survive a change of machine, so ``make tile``
started from an empty folder at 8 threads, on the flow of commit 4a6bddd (the rail stage of
319724a). Beside it, at 7 threads, a scratch top was built on views written from the tile's
route stage, to learn the top's detailed routing time on this machine and its IR drop on the
peak workload before the real top is built on the tile's final views.

Run 25-1: the tile again through the grid stages
------------------------------------------------

Every stage reproduced the figures of its earlier run, and each stage's stamp had the same
content hash as in the build folder that was lost (``grid-0299d55e1d043954``,
``grid_vt-951cdefe52ed13d4``):

.. list-table:: Stages of run 25-1 against their earlier runs
   :header-rows: 1
   :widths: 22 14 40 24

   * - Stage
     - Done at
     - Figures on the stage's extraction
     - Same as
   * - route
     - 18:07
     - setup -61.9 ps at SS, hold +0.5/-0.2/-3.2 ps at SS/TT/FF; 0 violations after fourteen
       passes (26,301 after the first), 52 min of detailed routing
     - run 23-1
   * - eco, eco_vt
     - 18:51, 18:58
     - -127.1 ps at SS after the post-route change; 20 swaps to +6.3 ps, hold +3.1 ps at FF
     - runs 20-5, 20-6
   * - eco_hold
     - 19:18
     - setup +6.3 ps at SS, hold +17.3/+11.4/+6.0 ps
     - run 20-7
   * - eco_slew
     - 19:49
     - setup +5.3 ps at SS, hold +11.7/+11.1/-3.0 ps
     - run 20-8
   * - eco_grid
     - 20:12
     - 9,932 supply boxes added, 170 nets routed again, 0 violations; setup -2.2 ps at SS,
       hold -3.2 ps at FF
     - run 24-1
   * - eco_grid_vt
     - 20:17
     - 6 swaps, setup +13.0 ps at SS, hold -3.2 ps at FF
     - run 24-2

The make started at 16:43, so synthesis to the end of the grid stages took 3 h 34 min (the
same stages through ``eco_slew`` took 4 h 51 min in run 23-3 on the earlier machine).

Run 25-2: the rail stage, one short left
----------------------------------------

The rail stage of 319724a on run 25-1's ``eco_grid_vt`` found the 10 strap pairs, moved the
same 28 trunk buffers, legalized 45 cells (the farthest 7.07 um), repaired hold to +5.1 ps at
FF (estimated) and routed 194 nets again. The router went from 9,156 violations after its
first pass to 2 after its 20th and 1 after its 22nd, and stopped after pass 24 with one M2
short::

    violation type: Short
        srcs: net:_05473_ net:net2726
        bbox = (41.7820, 106.7940) - (41.8370, 106.8120) on Layer M2

Both nets were then routed again twice, as the stage's two rounds do, and the short came back
each time, so the stage failed (``1 routing violations remain``) at 22:03, 1 h 46 min after it
started. The two nets' pins share one row: the output ``QN`` of
``g_input[2].u_xpq.g_slot[0].g_beat[0].data[35]`` (x 41.40 to 41.45 um, net ``_05473_``), the
input ``A2`` of ``_25719_`` (x 41.81 to 41.83 um, net ``net2726``) and ``A1`` of ``_25591_`` (x
42.30 um, net ``_05473_``), so ``_05473_`` must pass the pin of the other net on M2. None of the
three cells moved in this stage, and the grid stage's layout routed the same pins without a
violation, so the tracks round them were taken by the wires of neighbouring nets; routing only
the two nets again leaves those wires in place. This is the same stage on the same layout as
run 24-6, whose one violation from its 20th pass on was not located; that it was this short is
likely, not shown.

The stage now also frees, in each round, every signal net (clock nets left out) with a pin
within 0.5 um of the violation's box in the first round (27 nets here) and within 1.5 um in
the second (162 nets), commit 1d3676d. The rail stage started again on that script at 22:05
(run 25-2b): its router reached the same single short after pass 22, and its first round freed
27 nets (``_05473_``, ``net2726`` and 25 with a pin within 0.5 um); that round's passes read
834, 254 and 204 violations when this record was last written, with the session near its end,
so whether the round clears the short is not known.

Run 25-3: the top's detailed route on scratch
---------------------------------------------

A copy of the repository at 4a6bddd in ``/var/cache``, with the top's synthesis of run 25-1's
make and views written by ``flow/scripts/tile_views.tcl`` from the tile's route stage (run
25-1, not the tile's final layout), built the top through global route and detailed route at
7 threads beside the tile's chain: floorplan to global route in 45 minutes (18:10 to 18:55;
setup 0.0 ps at SS and FF, hold +18.7/+6.0 ps at SS/FF after the repair, as run 24-5), then
detailed routing in 2 h 43 min: 27,069 violations after the first pass, 5,009, 3,678, 262, 69,
29, 25, 25, then 1 from the ninth pass to the 64th, where the router stops. The one left::

    violation type: Metal Spacing
        srcs: net:g_shaper\[1\].u_shaper.row_side\[21\] inst:u_tile0
        bbox = (49.2120, 32.1440) - (49.2300, 32.1600) on Layer M3

It lies 16 nm below the south edge of ``u_tile0`` (y = 32.160 um), whose abstract covers M1 to
M6 with one obstruction over the whole tile; the net ends at the tile's pin ``row_side[45]`` on
that edge (x = 54.864 um). Run 21-4 on an earlier tile's views ended with no violation. The
routed database went through the flow's final report and extraction; its timing was not read.

Run 25-4: the top's IR drop on the peak workload, on scratch
-------------------------------------------------------------

``signoff run`` with ``--only power,ir -D tile_variant=base`` on a copy of the top's
configuration pointed at run 25-3's database, with ``power.macro_mw.xbar_tile = 13.12`` (the
tile's power over the full-load window, run 23-2, on the same route stage that wrote the
views)::

    PASS  power        4 of 4 items passed
            note: activity is counted from 157269 to 179489 ns of the run's 253427
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.283 % (at most 2), 16 mV at g_shaper[1].u_shaper.ingress_data[37]$_DFF_P_ (7.479, 55.62)
    figures: power_mw=180.21

``VDD`` read 1.50% (10.5 mV at a clock buffer at x = 452.5 um). This is not the top's sign-off
figure: the layout is scratch, the tiles are the route stage's, and the tile's power is given
by hand. It answers the question of run 24-3, whose scaled estimate was 2.47%.

We read every node of ``ir/VSS.voltage.csv``. Only 19 nodes exceed 14 mV (2%), all on one rail,
y = 55.62 um, from x = 5.4 to 14.8 um, and the drop along that rail falls from 16.0 mV at its
west end to 5.6 mV at x = 30 um; the ``VSS`` rail 0.54 um above reads 5.5 mV at the same x.
The same rail over the east SRAM column reads up to 12.4 mV. The next worst node anywhere is
13.4 mV (1.92%) at (36.9, 33.5), south-west of ``u_tile0``, in a broad patch that no single
rail explains.

Cause. The rail at y = 55.62 um is the bottom rail of the first row above SRAMs 0 and 4 (their
top edge at y = 53.616 um). The flow cuts rows 2 um round each macro, so that row is the first
one kept, and the top's grid keeps its core grid out of a 2 um halo round each SRAM
(``define_pdn_grid -name srams ... -halo``), which ends at y = 55.616 um, 4 nm into the 18 nm
rail. pdngen therefore dropped the rail's vias over the SRAM's width: on the scratch floorplan
the ``VSS`` rail at y = 55.62 um has one via stack between x = 5.4 and 24.2 um in the west
column and one in the east, against 18 and 15 on the rail 0.54 um above. For the other SRAM
edges we computed where the rails lie (every 0.27 um from y = 2.16 um): each other rail within
50 nm of a halo edge (y = 116.37, 177.12 and 237.87 um) belongs to a row that the flow cuts, so
it serves no cell.

Run 25-5: the SRAM halo at 1.95 um to the south and north, floorplan only
---------------------------------------------------------------------------

The SRAM grid's halo is now 2 um to the west and east and 1.95 um to the south and north
(``flow/scripts/top_pdn.tcl``). ``make ci-top-floorplan`` in the scratch copy with that change
gave the ``VSS`` rail at y = 55.62 um 13 via stacks in the west column and 10 in the east (1 and
1 before); the rail above it kept its 18 and 15. The drop with the change was not measured:
that takes a routed top. The top has not been built in the main build folder since the change,
so no layout there needs it again.

Run 25-6: the new halo on the scratch top's routed database
-----------------------------------------------------------

A probe, not a layout: run 25-3's routed database with its supply wiring removed and built
again by ``pdngen`` from the scratch copy's ``flow/scripts/top_pdn.tcl`` with the new halo
(signal wires kept, and not checked against the new vias), then the same ``signoff run
--only power,ir`` as run 25-4::

    PASS  ir           2 of 2 items passed
    figures: power_mw=180.21

``VSS`` read 13.41 mV (1.915%) at (36.9, 33.5), the patch south-west of ``u_tile0`` that run
25-4 had as its second worst, and ``VDD`` 10.50 mV (1.50%) as before; the rail at y = 55.62 um
now peaks at 5.6 mV (16.0 mV before). The margin against 2.0% is 0.085%, on the tile's
route-stage views and its route-stage window power; the tile's final layout and its own
power run decide the top's figure.

Run 25-7: routing the violation's nets again on the scratch top, stopped
--------------------------------------------------------------------------

A post-route hook for the top's detailed route, written like the tile rail stage's rounds (the
nets named in a violation left, and the signal nets with a pin within 0.5 um of its box, lose
their wires and are routed again), was tried by hand on run 25-3's routed database: it freed 10
nets round the M3 violation, and the router's first pass stopped at 20% on ``[ERROR DRT-1231]
Pin g_shaper\[4\].u_shaper.cfg_rdata\[6\]$_DFFE_PP_/SE does not have access point``, a pin far
from the freed nets, the error that stopped the top's slew stage on run 20-4. The hook is not
in the flow.
