Tile placement at depth 3
=========================

The tile was synthesized at ``QUEUE_DEPTH`` 3 and placed with the project's flow (``make
tile-place``, six threads). The floorplan is sized from the synthesized area with every flop
counted as the scan flop that replaces it: 4,706 um2 of cells on a core of 48.222 x 180.900 um,
which is 53.9% at the floorplan and 54.9% after placement, at 3.75 to 1.

The gate session after placement printed::

    instances 25148
    cells 23472
    cell_area_um2 4791.2
    flops 8875
    scan_flops 8875
    slvt_pct 13.8
    die_um 49.302 x 183.060
    utilization_pct 54.9
    setup_wns_ps 151.5
    setup_tns_ps 0.0

Timing is at the slow corner with placement parasitics, ideal clocks, scan flops and clock gates,
5% derates and 33 ps of uncertainty. The worst paths:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
   * - +151.5
     - ``u_select.grant[5]`` to ``credit_out[5]`` (700 ps output budget)
   * - +164.7
     - ``eg_ready`` to ``u_egress.eg_tag``
   * - +189.3
     - ``g_input[7].u_xpq.head[0]`` to ``u_egress.eg_data[31]``, the worst register to register path

An earlier run of the same RTL on the depth-2 die (43.254 x 156.330 um) reached 75.3% and still
met timing (+90.9 ps), which told us the die had to grow with the depth and that the RTL needed
no pipelining for the tile. Not looked at in this run: hold, the clock tree and routing. The
queue flops spread over the whole height instead of sitting beside their pins, because flat
synthesis leaves no module names for fences.
