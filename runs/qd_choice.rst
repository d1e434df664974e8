Queue depth from trial synthesis
================================

The plan leaves ``QUEUE_DEPTH`` open between 2 and 3 and asks for the value that brings the tile
nearest 25,000 cells. We synthesized ``xbar_tile`` at both depths with the project's flow settings
(``flow/xbar_tile/config.mk``: slow corner, LVT, RVT and SLVT, no adder map, ``-noabc``), before
scan replacement and placement.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Cell area (um2)
     - Flops
   * - 2
     - 16,830
     - 2,949
     - 6,435
   * - 3
     - 22,558
     - 4,059
     - 8,875

Depth 3 is 2,442 cells short of the planned figure and depth 2 is 8,170 short, so we set
``QUEUE_DEPTH = 3`` in ``rtl/xbar_pkg.sv``. The credit loop budget then becomes 12 cycles against
a loop of 7, and the increment bound factor K becomes 8 x 3 + 11 = 35.

The counts come from ``synth_stat.txt`` of the two synthesis runs at commit 2b9bd1b (depth 2, the
flow's own build) and of the same RTL with the package constant set to 3 (a scratch copy). Both
runs used Yosys 0.69 through ORFS.
