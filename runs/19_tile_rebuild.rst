Tile rebuilt with its hold budgets and its final pin plan
=========================================================

The signed-off tile (variant ``eco_slew``, runs 15-6 and 16-6) was built with every minimum port
delay at 0 ps. Its hold repair put a hold cell behind each of its 720 row pins (652 ``HB4`` and
68 ``BUFx2``), and at the far tile copies that cell takes about 860 ps at SS, so the flat row-bus
setup missed by 348.9 ps through it (run 17-13). Its top-driven pins were moved to the south
edge only after routing, by the stage ``eco_pins``, which put about 90 um of wire ahead of the
clock tree.

This build takes the minimum delays of the specification ("Minimum delays at the tile
boundary") with the row buses at +60 ps instead of the derived -5 ps, and places ``clk``,
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``tile_id`` and ``time_now`` at the west end
of the south edge in the floorplan stage. The stage ``eco_pins`` is gone, and ``eco_hold`` reads
``eco_vt``. The build ran from synthesis in its own build folder, at commit 07dbf1e, with 3
threads::

    make -n tile-abstract NUM_CORES=3       # every path under the worktree's build folder
    make tile-abstract NUM_CORES=3          # in the background

Pin plan (run 19-2)
-------------------

The pin script places the 24 pins in every other slot that the row pins leave free, from the
west end, which is how ``eco_pins`` chose them. The register chain keeps its rows on the long
edges. Run on the base floorplan of the signed-off tile, the script put all 861 signal pins at
the same layer and rectangle as the signed-off abstract (``xbar_tile.lef`` of run 15-6; 0 pins
differ). In the new build the stage printed::

    Tile pins: 364 south and 24 at its west end, 455 north, 9 west, 9 east

The scan-in and scan-out buffers and the ``scan_en`` buffer were placed at the pin's own height,
which now lies below the core, so they are now placed inside the core beside their pin.

The floorplan check (``scripts/check_floorplan.tcl``, as ``scripts/ci.sh`` runs it) on the new
global placement passed all 18 targets::

    PASS corner_pins: 0 of 24 tile pins (24 expected) off the south edge or over 4.0 um from its west end, x from 0.528 to 3.582 um
    FLOORPLAN CHECK PASS

It failed, as it must, on its two bad inputs in ``tests/cases`` (``routing_layer`` with M7 as
the top layer, and ``corner_pins`` with ``scan_in`` moved to 19.998 um), and on the old base
flow's placement, where the 24 pins were still on the west edge (``pin_sides`` and
``corner_pins``).

Placement, tree and global route (runs 19-2 and 19-3)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off tile's base flow
     - This build
   * - Cells, placed
     - 23,991
     - 24,024
   * - Setup WNS at SS, placed (ps)
     - +108.7
     - +104.3
   * - Cells after the tree stage
     - 30,407
     - 29,435
   * - Hold violations found by the tree stage's repair
     - 3,348 (worst -56.4 ps at a row pin's register)
     - 2,798 (worst -36.1 ps at the time base)
   * - Cells after global route
     - 30,801
     - 29,826
   * - Setup WNS at SS, TT, FF after global route (ps)
     - -11.5, +180.3, +226.6
     - +14.3, +132.9, +196.0
   * - Hold WNS at SS, TT, FF after global route (ps)
     - +16.8, +9.6, +5.1
     - +7.4, +3.1, -4.0
   * - Clock slew at TT after global route (ps)
     - 77.0
     - 89.5 (``g_input[7].u_xpq.pin_data[55]``)
   * - Global route overflow
     - 0
     - 0

Hold cells behind the input pins were counted on the global route's database (a net from the
pin that reaches an ``HB`` cell or one of the repair's hold buffers):

.. list-table::
   :header-rows: 1

   * - Pins
     - Signed-off tile (``eco_slew``)
     - This build, global route
   * - Row pins (720)
     - 720 (652 ``HB4``, 68 ``BUFx2``)
     - 6 (``BUFx2``, on ``row_data``)
   * - ``time_now`` (16)
     - 16
     - 15
   * - ``tile_id`` (3), ``rst_n`` (1)
     - 3, 1
     - 3, 1
   * - ``chain_in_*`` (9)
     - 9
     - 9
   * - ``eg_ready`` (1)
     - 0
     - 1
   * - ``scan_in`` (1)
     - 1
     - 0

The time base, reset and chain inputs still get hold cells at their minimum delays of +5 and
+20 ps, and ``eg_ready`` gains one at -35 ps. These counts are from the global route. The
post-route hold stage may add more.

Detailed route and after
------------------------

The detailed route was still running when this record was written. Its passes, on 3 threads,
against the signed-off tile's base flow on 6 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations, signed-off tile
     - Violations, this build
     - Time, this build (min)
   * - 0
     - 26,769
     - 26,301
     - 42
   * - 1
     - 8,909
     - 8,589
     - 49
   * - 2
     - 7,933
     - 7,606
     - 41

The signed-off tile's route reached no violation after 15 passes in 2 h 4 min. Nothing after
the route (the post-route stages, the abstract and its pins, the sign-off run, the scan shift
and the SLVT share of the routed tile) has a figure yet.

What was not run: the whole CI (``bash .ci/run``), whose function and early sign-off steps
need more threads than this build left. Of it, the floorplan check and its two deliberate
failures ran, and every document parsed.
