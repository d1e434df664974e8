Post-route change of the tile
=============================

The routed tile of run 07-2 missed setup at SS by 92.8 ps, hold at FF by 4.6 ps, and the
Liberty slew limit at 82 pins (run 08). The change is a make stage (``make tile-eco``,
``flow/scripts/tile_eco.tcl``) that reads the routed database with its extracted parasitics at
all three corners, changes cells, legalizes only what changed, routes again only the nets whose
pins changed, and hands the result to the flow's own final report and GDS in the variant
``eco``. A threshold-voltage pass follows as a stage of its own (``make tile-vt``,
``flow/scripts/tile_eco_vt.tcl``, variant ``eco_vt``).

Cause of the setup miss
-----------------------

The worst path ran from a queue's head pointer through the grant and read multiplexer into an
egress entry::

    Startpoint: g_input[2].u_xpq.head[0]$_SDFFE_PN0P_
    Endpoint: u_egress.g_entry[0].data[18]$_DFF_P_
        8   16.1392    0.1122    0.2112    0.8764 ^ place2819/Y (BUFx2_ASAP7_75t_L)
                      0.0143    0.0004    1.3778 ^ u_egress.g_entry[0].data[18]$_DFF_P_/CLK
                                           -0.0928   slack (VIOLATED)

Two things added up. The egress entries sit behind their clock gates on a branch that reached
them at 267 ps against 330 ps for the other registers at SS, so the capture edge came 63 ps
early; and a BUFx2 drove eight loads at 211 ps. Of the 158 failing endpoints, 145 were entry
data inputs and 13 the egress output register. The paths out of the entries had more than
640 ps of setup slack at SS.

First try (run 09-1)
--------------------

Two buffers ahead of each of the seven entry clock gates, a buffer at the far sinks of the leaf
nets whose clock pins exceeded 50 ps at TT, then ``repair_design``, ``repair_timing -setup``
and ``repair_timing -hold`` on the extracted parasitics. The resizer times the nets that it
changes without wires once the SPEF is read (EST-0027); ``estimate_parasitics -placement``
after ``read_spef`` stopped it with EST-0104, and a global route of the routed tile gave it
incomplete routes (RSZ-0074). The repairs read +15.1 ps of setup and +6.0 ps of hold; the routed
result, 320 nets routed again, read::

    setup_wns_ps_WC -138.7     hold_wns_ps_BC -31.6     clock_slew_ps_TC 177.7

``repair_design`` had split a 22-load net so that a new BUFx4f drove 64 fF at 213 ps of slew,
and the buffer at the far clock sinks added 78 ps of insertion at FF to one flop. That try was
discarded.

Second try (run 09-2)
---------------------

The clock change stayed. Everything else changes cells in place, which keeps each net's
extracted parasitics, so the figures are read on the routed wires: the drivers of pins over
300 ps at SS one size up (three rounds: 130, 92, 84 pins; the rest are driven by cells that have
no larger size in their family), then cells on the paths within 10 ps of failing moved to a
faster threshold voltage or, once SLVT, one size up, then ``repair_timing -hold``. The stage
printed::

    tile eco: routed                 WC setup    -92.8 ps, hold     14.4 ps
    tile eco: routed                 BC setup    213.3 ps, hold     -4.6 ps
    tile eco: entry clocks delayed   WC setup    -79.6 ps, hold    -17.0 ps
    tile eco: slew repaired          WC setup    -62.7 ps, hold    -17.0 ps
    tile eco: setup round 1: 105 cells sized up, WNS -62.7 -> 42.8 ps
    tile eco: hold repaired          WC setup     42.8 ps, hold      8.5 ps
    tile eco: hold repaired          BC setup    220.2 ps, hold      6.1 ps
    tile eco: 120 new or resized cells (threshold-voltage swaps not counted)
    tile eco: 286 nets to route again
    tile eco: 0 routing violations

Detailed routing took 67 minutes on six threads; its first round swept the whole tile and found
4,377 violations, and the last 45 took several rounds. The flow's final report and the stage
gate read the routed result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, run 07-2
     - After the change, run 09-2
   * - Setup WNS at SS (ps)
     - -92.8
     - -1.8 (one endpoint)
   * - Setup TNS at SS (ps)
     - -6,190
     - -1.8
   * - Hold WNS at FF (ps)
     - -4.6
     - +5.5
   * - Hold WNS at TT (ps)
     - +6.0
     - +9.6
   * - Clock-pin slew at TT (ps)
     - 77.9
     - 78.8
   * - Cells, utilization
     - 30,801, 73.2%
     - 30,882, 73.3%
   * - SLVT share
     - 4.7%
     - 4.8%
   * - Routing violations
     - 0
     - 0

The estimate before routing (+42.8 ps) and the routed figure (-1.8 ps) differ by 44 ps: the hold
buffers' nets and the rerouted nets were timed without wires.

Threshold-voltage pass (run 09-3)
---------------------------------

The pass moves cells on the paths within 5 ps of failing at SS to a faster threshold voltage
and keeps a swap only if setup at SS does not get worse and hold at FF stays at 3 ps or more.
Its first form undid a whole round of ten swaps, because together they took hold at FF from
5.5 to 1.6 ps; swap by swap it kept seven of ten::

    tile vt: before       WC setup     -1.8 ps, hold      8.6 ps
    tile vt: round 1: 7 of 10 swaps kept, setup -1.8 -> 10.9 ps, hold at FF 4.5 ps
    tile vt: after        WC setup     10.9 ps, hold      1.7 ps
    tile vt: after        BC setup    219.7 ps, hold      4.5 ps

No cell moved and no wire changed. The final report, the stage gate and the GDS of the variant
``eco_vt`` read setup +10.9 ps at SS, hold +1.7 ps at SS, +5.8 ps at TT and +4.5 ps at FF,
0 routing violations, 4.9% SLVT cells.

Whole sign-off runs (runs 11-1 and 11-2)
----------------------------------------

``signoff run signoff/xbar_tile.toml -j 6`` on the ``eco_vt`` layout (commit 2fff826, with the
pending rows of run 08) read, in 32 minutes::

    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row xbar_tile:slack: remove the row
    FAIL  gatesim      20 of 21 items passed
            fail pending/*: nothing fails under the pending row xbar_tile:gatesim: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 80 pins over; worst _24388_/B1 0.4931 ns (at most 0.32)
    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 78.825 ps (at most 60); 3 of 8875 pins over
    SIGNOFF FAIL xbar_tile (not signed off): 22 passed; failed: gatesim, slack; open: clocks,
    electrical, record

Every setup and hold item passed: setup +10.9 ps at SS, hold +1.7 ps at SS, +5.8 ps at TT and
+4.5 ps at FF, in both modes; port skew 30.3 ps against 55.6; IR drop 0.38% against 0.4;
0 DRC; LVS, equivalence, crossings, routing, power, bench, coverage and mutants passed. The
gate-level runs passed from zero, ones and random starts, with the bound checkers that now
count a reset only after two low edges. The two pending rows whose checks now pass were
removed and the run repeated at 23bab16 (run 11-2, 44 minutes beside a CI run)::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      20 of 20 items passed
    OPEN  clocks       8 of 10 items passed
    SIGNOFF OPEN xbar_tile (not signed off): 24 passed; open: clocks, electrical, record

The worst data slew rose from 0.427 to 0.493 ns while the count fell from 82 to 80 pins: the
sizing in place fixed the drivers that had a larger size, and a pin whose driver had none was
left, while the threshold-voltage swaps and hold buffers changed some loads.

Not done
--------

The hold margin in the block is 1.7 ps at SS and 4.5 ps at FF; flat timing of the whole
hierarchy has read hold inside a block 4 to 6 ps worse than the block alone elsewhere, and it
has not been run here, because the top is not routed.

The three clock pins over 60 ps at TT hang at the far end of one leaf net behind a clock gate
(``g_input[0].u_xpq.g_slot[2].g_beat[3]``, leaf buffer BUFx24 with ten sinks); the slew there is
wire, not drive. The next try is to move those sinks to the nearer leaf of the same gate. The
pins still over the data-slew limit are driven by cells with no larger size in their family
(flops among them) and need a buffer with a real estimate of its wires.
