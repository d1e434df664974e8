The chain response's data byte 2 at the top's ports
====================================================

A response register in ``xbar_cfg`` that never loads a chain response's data byte 2
(``rx_word[23:16] <= rx_data`` deleted) shows at no output of the bench runs of 10cefcb, since
no tile register read in them holds a nonzero byte 2: TILE_ID and CTRL have none, and CELLS and
OVERDUE stay under 2^16 in every run (from the register map and the runs' cell counts; that
bench was not run with the fault here). Since 9dafffd, ``test=single_stream`` ends with input 3 streaming to
output 0 until tile 0 has sent 2^16 cells, then reads every tile's CELLS and compares all 32
bits. All runs below ran on the bench and RTL of 9dafffd, run 28-5 with the configuration of
e6b8e27.

Run 28-1: the bench
-------------------

``signoff run signoff/xbar_top.toml --only bench -j 6``: 16 of 16 items passed.
``test=single_stream`` took 266,829 cycles (296 us, watchdog 300,000) and 14.2 s of wall time,
the twelve runs together about 36 s (workload 11.9 s, reset_init 3.6 s)::

    FIGURE permutation_egress_rate_pct 100.0
    FIGURE counter_cells_tile0 65559
    FIGURE cycles 266829

A first version that kept the permutation of all eight inputs running until every output had
sent 2^16 cells took 17.9 s for that run and 41 s for all, over the bench's 40 s budget
(sign-off printed ``note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow``).

Run 28-2: the deleted load
--------------------------

The same command on a copy of the project with line 395 of ``rtl/xbar_cfg.sv`` emptied::

    FAIL  bench        15 of 16 items passed, 51 s
            fail run/test=single_stream: BENCH FAIL (1 errors), after: ERROR cycle 266549:
            read of 0108 gave 00000017 00, expected 00010017 00

Address 0x0108 is tile 0's CELLS; 65,559 cells read as 0x17 (bits [23:16] at 0).

Runs 28-3 and 28-4: function checks of both levels
--------------------------------------------------

``signoff run signoff/xbar_top.toml --only lock,design,bench,mutants,coverage -j 7`` (12 min
49 s, beside run 28-4) and the same for ``signoff/xbar_tile.toml`` (4 min 47 s): every check
passed at both levels.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Top
     - Tile
   * - Bench
     - 16 of 16
     - 15 of 15
   * - Mutants, all modules
     - 86.7% (26 of 30)
     - 100% (30 of 30)
   * - Mutants, control
     - 95% (19 of 20)
     - 95% (19 of 20)
   * - Lines, branches
     - 99.5%, 99.3%
     - 99.6%, 100%

Survivors at the top: 4 (``rtl/xbar_chain_node.sv:53``, bit 28 of ``overdue_count``'s next
value stuck at 0 in ``u_tile5``), 13 (``rtl/xbar_xpq.sv:54``, ``u_tile7.g_input[5]``'s
``pin_valid`` stuck at 1), 23 (``rtl/xbar_chain_node.sv:137``, bit 1 of ``chain_out_data``'s
reset value inverted in ``u_tile1``), 27 (``rtl/xbar_egress.sv:176``, ``rst_n`` stuck at 1 in
the logic of ``u_tile2.u_egress.cell_sent``) and, at control, 110 (``rtl/xbar_shaper.sv:635``,
``request_served`` held at 0 in ``g_shaper[7]``). In the tile: 101 at control
(``rtl/xbar_chain_node.sv:52``, ``overdue_count[24]`` stuck at 0). The sum of the runs'
simulation times was 39.5 s at the top in this run (``rtl_simulation_s``), with run 28-4
beside it.

Run 28-5: the planted fault
---------------------------

``signoff/xbar_top.toml`` names the deleted load as a fault (``[[fault]]``,
``tests/cases/cfg_rx_byte2_dropped.patch``, to be caught by ``bench:run/test=single_stream``).
``signoff run signoff/xbar_top.toml --only faults -j 6``, 135 s::

    PASS  faults       1 of 1 items passed, 135 s
            pass cfg_rx_byte2_dropped: caught by bench:run/test=single_stream: BENCH FAIL
            (1 errors), after: ERROR cycle 266549: read of 0108 gave 00000017 00, expected
            00010017 00

CI runs it as its last step, since the check copies the project with its build folder.

Run 28-6: the tile's bench figures renewed
------------------------------------------

``signoff run signoff/xbar_tile.toml --only bench --record -j 8`` on an otherwise idle
machine: 15 of 15 items passed, and the record gained ``bench_counter_cells_tile0`` (65,559);
every other bench figure kept its value. Here the runs took 43 s in all, and sign-off printed
its note on the 40 s budget: the sum of the runs' times moves with the load and the number of
runs side by side (36 s in run 28-1 at 6 cores, 39.5 s in run 28-3).

Not run
-------

Gate-level simulation of the longer ``test=single_stream`` at either level: no netlist of
the tile or the top was built on this machine in this session. Bits [23:17] of byte 2 are
never set in a run, and bits [31:24] of a tile register only after 2^24 counted cells (about
74.6 ms at line rate), so a fault that holds them at 0 shows at no output of the bench.
