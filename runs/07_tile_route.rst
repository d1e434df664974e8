Tile to GDS and its first whole sign-off run
============================================

The tile was rebuilt from scratch with ``make tile-route`` and ``make tile-abstract`` (six
threads), from the RTL of 25fbf3d and the flow of 6cedf89, and then judged by a whole
``signoff run signoff/xbar_tile.toml -j 4``. It has a GDS, an abstract and timing views at
three corners, but it is not signed off.

Hold repair after the tree (runs 07-1 and 07-2)
-----------------------------------------------

The first run stopped in the repair after the clock tree::

    [INFO RSZ-0046] Found 3348 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -56.371 | -38538.082 | g_input[3].u_xpq.pin_data[48]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5662 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The misses are led by the queues' input registers. The row buses may change at the mean clock
arrival itself (a minimum input delay of 0), and an input register on a late branch of the tree
needs up to 56 ps of delay at FF. The platform bars the HB delay cells together with the other
weak ``*xp*`` cells, so the repair built that delay from plain buffers and reached its limit of
20% new cells. The repair hook now frees the HB delay cells and allows 40%. With them, 1,073
buffers closed hold with the 6 ps margin at placement parasitics.

.. list-table::
   :header-rows: 1

   * - Stage (run 07-2)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Utilization
   * - Placement
     - +108.7 (ideal clocks)
     -
     - 57.2%
   * - Clock tree and repair
     - -9.2
     - +4.9
     - 72.8%
   * - Global route
     - -11.5
     - +5.1
     - 73.2%
   * - Routed, extracted
     - -92.8
     - -4.6
     - 73.2%

Global routing had no overflow (427,902 um). Detailed routing took 2 h 04 min on six threads and
ended with 0 violations and 0 antenna violations. The tree and the split clock gates cost 12
points of utilization before any hold buffer, which is most of the growth from 57% to 73%.

Whole sign-off run (run 08)
---------------------------

The verdict was::

    SIGNOFF FAIL xbar_tile (not signed off): 22 passed; failed: gatesim, slack, clocks,
    electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

DRC, LVS, equivalence, crossings, routing, the grid, IR drop, power, coverage, mutants and the
bench passed. The failures, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -92.8 ps at SS, 158 of 18,354 endpoints (TNS -6.19 ns), from
       ``g_input[2].u_xpq.head[0]`` through the egress read mux to
       ``u_egress.g_entry[0].data[18]``; hold -4.6 ps at FF in both modes, 5 endpoints
   * - clocks
     - clock slew 77.9 ps at TT against 60 ps at 3 of 8,875 clock pins
   * - electrical
     - 82 pins over 0.32 ns of slew at SS, worst 0.427 ns
   * - gatesim
     - every bench run on the synthesized netlist fails the credit assertion ``CR_ORPHAN``
       (tile 2 returns a credit to input 7 with no cell outstanding)
   * - record
     - no row in ``runs/signoff.csv`` yet

The setup paths lose about 60 ps to clock skew (launch latency 330 ps, capture 267 ps) and
about 80 ps to the routed wires against the global route's estimate, where a BUFx2 drives eight
loads for 211 ps. No repair runs after detailed routing yet. The next step is a scripted ECO on
the routed database (repair with the extracted parasitics, incremental routing) and a tree
that keeps the grant and head registers nearer the mean arrival. The gate-level failure has not
been diagnosed: whether it comes from unreset state in the netlist or from a real difference
between the RTL and its synthesis is open.

The scan shift simulation (``scripts/scan_shift.sh xbar_tile``) passed on this database: one
chain of 8,875 flops, none inverting.
