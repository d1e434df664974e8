Top scan chains and placement before the tree
=============================================

The top's flow now runs past placement in make stages: scan chains and the scan enable tree
inside placement, the clock trees with repair at both corners, global route, detailed route
with antenna repair and filler cells, extraction and GDS, and a final gate that times both
modes at the slow, typical and fast corners. Each stage ends with ``flow/scripts/top_check.tcl``,
which reads the stage's database, traces the eight chains against the stitching record and
reads setup and hold at each corner.

Only placement has been run so far. It ran in a scratch build, because the routed tile's views
did not exist yet: the tile's floorplan abstract stood in for its LEF, and its Liberty views
were written from the placed tile after a plain tree without repair. So every figure below is
an estimate, and the tile's clock insertion in those views (264 ps rising, at most, at the slow
corner) is not the routed tile's.

Run 10-1
--------

The gate after placement printed::

    cells 41625
    cell_area_um2 6486.1
    scan_flops 9519
    slvt_pct 6.9
    chain_0 1190 flops, 1 latches, u_tile0, 1190 inversions, 1 clock crossings
    chain_3 1190 flops, 1 latches, u_tile3, 1190 inversions, 1 clock crossings
    chain_7 1190 flops, 0 latches, u_tile7, 1190 inversions, 0 clock crossings
    setup_wns_ps_WC -364.0
    setup_tns_ps_WC -1144.9
    hold_wns_ps_BC -7.6
    hold_tns_ps_BC -296.7

Every chain passed its tile once, crossed between the clock trees only through a lockup latch
and inverted an even number of times. The worst setup paths were the chain ends::

    Startpoint: u_tile7 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[7] (output port clocked by clk)
         1   57.1  255.8  255.8 v u_tile7/scan_out (xbar_tile)
         1   38.7  270.1  591.8 v wire13051/Y (BUFx12f_ASAP7_75t_R)
                      942.0   data arrival time
                      578.0   data required time
                     -364.0   slack (VIOLATED)

In that run each chain ended on its tile. In functional mode the scan ports keep the ingress
budget of 500 ps, and the tile's clock-to-output of 256 ps and about 400 um of wire to the
west edge do not fit in it. Tiles 3 to 7 missed by 97 to 364 ps, and the first flops of the
eastern shares were as far from their ``scan_in`` ports. The worst hold paths at the fast
corner went into the SRAMs' data pins, which ask for 50 ps of hold. Those paths are still on
ideal clocks and are repaired after the tree.

Fix
---

Each chain now begins and ends on four clk flops next to its own ports on the west edge. The
last flop is never one whose data comes from a port or from ``cfg_clk``, and the gate checks
that too. The share and the tile lie between the two ends, so the long wires run between
flops, where a whole cycle is available. The new stitching was checked on a copy of the
floorplanned database: eight chains of 1,190 flops, two lockup latches in the chain that holds
the ``cfg_clk`` flops, even inversions. The gate traced them all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10-1 (chains end on the tiles)
     - Chains end by the ports
   * - Setup WNS at SS (ps)
     - -364.0
     - not run
   * - Setup TNS at SS (ps)
     - -1,144.9
     - not run
   * - Hold WNS at FF, ideal clocks (ps)
     - -7.6
     - not run
   * - Chains, flops each
     - 8, 1,189 to 1,190
     - 8, 1,189 to 1,190
   * - Lockup latches
     - 3
     - 2 (on the copy)

Not run or not checked
----------------------

No stage after placement has run, on the scratch build or on the real one: the clock trees,
the SRAM clock hook, the ``cfg_clk`` balance, global and detailed routing, extraction, GDS and
the picture of the routed top are written but untried. There is no routed top, so there are
no routed setup, hold, overflow or DRC figures. Placement with the new chain ends has not been
timed. The gate has been seen to fail on a database that was not legalized, but no bad input
for it is kept in ``tests/cases``, because its input is a database.
