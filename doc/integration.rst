==============================
Acrylic-XBAR integration notes
==============================

``xbar_top`` is delivered as one hard block with its own bump pads. It holds the eight ingress
shapers with their ``fakeram_256x64`` SRAMs, the configuration block and eight copies of the
hardened output column ``xbar_tile``. The chip provides the clocks, resets and scan control at
the block's pins, and the supply through bumps over the block's own area. The function at the
ports is specified in Acrylic-XBAR interface, and the derivations behind the budgets in
Acrylic-XBAR specification.

The block is **not signed off**. The tile is signed off on its final layout, with power and IR
drop over the peak workload (run 27-6). The top has been routed on the RTL of this release
(run 27-5), and sign-off's power, IR drop and clock checks pass on its route stage, but it
misses setup by 14.5 ps at SS and hold by 10.7 ps at FF there (run 27-8), and its post-route
stages and whole sign-off run have not finished. The section on open items lists every miss.
Figures from older layouts below describe those layouts and will change.

Every figure names the run that produced it (``runs/runs.csv``). Figures without a run are
targets or planned values from the constraints and the specification.


Deliverables
============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Source
   * - Top GDS
     - ``build/xbar_top/results/asap7/xbar_top/eco/6_final.gds``, with the tile's layout
       merged in and the SRAMs as black boxes (their LEF only)
   * - Top netlist, SPEF, SDC
     - ``6_final.v``, ``6_final.spef`` and ``6_final.sdc`` beside the GDS, and the
       constraints by mode in ``constraints/``
   * - Tile abstract and timing views
     - ``build/xbar_tile/abstract/``: ``xbar_tile.lef`` and Liberty at three corners
       (``_WC``, ``_TC``, ``_BC``)
   * - Tile GDS and netlist
     - ``build/xbar_tile/results/asap7/xbar_tile/eco_close/``

The Makefile builds no LEF abstract and no Liberty model of ``xbar_top`` yet. Until it does,
the block must be timed flat from its netlist and SPEF with the tile's views, as the project's
own flat checks do.


Outline and pins
================

Outlines
--------

.. list-table:: Outlines (um)
   :header-rows: 1
   :widths: 16 28 40 16

   * - Level
     - Die
     - Core
     - Run
   * - ``xbar_tile``
     - 49.302 x 183.060
     - 48.222 x 180.900
     - 16-6
   * - ``xbar_top``
     - 477.522 x 247.320
     - 466.722 x 243.000, from (5.400, 2.160) to (472.122, 245.160)
     - 16-7

The tiles stand in one row at y = 32.160 um, all in R0, with their west edges at x = 39.168,
89.136, 139.104, 189.216, 239.184, 289.152, 339.120 and 389.088 um. The channels between them
are 0.67 to 0.81 um wide and hold no rows. The west SRAM column (shapers 0 to 3, MY) stands at
x = 5.400 um and the east column (shapers 4 to 7, R0) at x = 455.402 um, each four macros of
16.72 by 42 um from y = 11.616 to 235.872 um. These positions were read from the routed
database of run 16-4.

Pins
----

Every signal pin of the top is on M4 (west and east edges) or M5 (north edge). The positions
below were read from the routed database of run 16-4 and are measured from the die's
south-west corner.

.. list-table:: ``xbar_top`` pins (placement of run 17-7)
   :header-rows: 1
   :widths: 12 8 10 70

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 509
     - Ingress ports 0 to 3, AXI4-Lite, ``rst_n`` (y = 119.328 um), ``cfg_rst_n``
       (y = 121.056 um), ``scan_en`` (y = 116.928 um), ``scan_in[7:0]``, ``scan_out[7:0]``
   * - East
     - M4
     - 376
     - Ingress ports 4 to 7
   * - North
     - M5
     - 728
     - Egress port k above tile k (x = 59.1 to 418.7 um)
   * - South
     - M5
     - 2
     - ``clk`` (x = 237.792 um) and ``cfg_clk`` (x = 238.752 um), at the middle of the edge
   * - Area
     - M9
     - 50 bumps
     - ``VDD`` and ``VSS`` pads, see the bump map

The top routes its signals on M2 to M7 and nothing above M7 (routing check of run 16-7). M8
and M9 carry the bump mesh, and M7 straps take it down to the tiles' M6 supply pins. Every
layer up to M9 is used inside the block, so chip routes must go around it.

Tile abstract
-------------

The tile's LEF (``CLASS BLOCK``, 49.302 by 183.060 um, the abstract that run 16-7 read) has
pins on M3, M4 and M5 at its edges and obstructions on M1 to M6 and on the threshold-voltage
layers over its whole outline. The top therefore reaches a tile only at its pin edges and its
M6 supply straps, and crosses it only on M7.

.. list-table:: ``xbar_tile`` pins
   :header-rows: 1
   :widths: 12 12 10 66

   * - Edge
     - Layer
     - Pins
     - Ports
   * - South
     - M3, M5
     - 388
     - Row buses and credits of inputs 0 to 3, and at the west end ``clk`` (M5, 0.528 um from
       the corner), ``rst_n``, ``time_now``, ``tile_id``, ``scan_en``, ``scan_in`` and
       ``scan_out``
   * - North
     - M3, M5
     - 455
     - Row buses and credits of inputs 4 to 7, the egress port
   * - West
     - M4
     - 9
     - ``chain_in_valid``, ``chain_in_data`` at y = 93.0 um
   * - East
     - M4
     - 9
     - ``chain_out_valid``, ``chain_out_data`` at the same height
   * - Inside
     - M6
     - 67 + 67
     - ``VDD`` and ``VSS``, horizontal straps 0.288 um wide across the tile at a pitch of
       2.7 um per net


Clocks
======

.. list-table:: Clocks at the block's pins
   :header-rows: 1
   :widths: 13 12 10 65

   * - Clock
     - Period
     - Mode
     - Pins and reach
   * - ``clk``
     - 1,111 ps
     - func
     - ``clk``, middle of the south edge. Every core register of the top and the eight tiles'
       ``clk`` pins.
   * - ``cfg_clk``
     - 2,222 ps
     - func
     - ``cfg_clk``, beside ``clk`` on the south edge. The configuration domain only.
   * - ``test_clk``
     - 10,000 ps
     - shift
     - Driven by the tester on ``clk`` and ``cfg_clk`` together.

``cfg_clk`` must be ``clk`` divided by two in the chip's clock generator, with its rising edge
on every other rising edge of ``clk``. The block has no synchronizer between the two. Its
constraints relate them with that fixed phase and time every path between them as a single-cycle
path of at most 1,111 ps. Neither clock has a source latency in the block's constraints, so they
take the edges at the two pins as simultaneous. Any skew that the chip leaves between the two
pins is not in the block's analysis, and integration must time the crossings with it. The
uncertainty is 33 ps for setup and 8 ps for hold on every clock.

A chip-level constraint for the block's clocks looks like this (the chip's names are examples)::

   # Core clock and its divided copy (ps)
   create_clock -name clk -period 1111 [get_pins u_clock_gen/core_clk]
   create_generated_clock -name cfg_clk -source [get_pins u_clock_gen/core_clk] \
     -divide_by 2 [get_pins u_clock_gen/core_div2/Q]
   set_clock_uncertainty -setup 33 [get_clocks {clk cfg_clk}]
   set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]
   set_case_analysis 0 [get_pins u_xbar/scan_en]

and in shift mode, with the tester clock muxed onto both of the block's clock pins::

   create_clock -name test_clk -period 10000 [get_ports scan_clock]
   set_case_analysis 1 [get_pins u_xbar/scan_en]

Insertion delay and skew
------------------------

The insertion delay is the mean clock arrival at the registers, from the clock pin, midway
between the early and late arrival, as the sign-off measures it. The port-register figure is the
largest distance of a register on a port path from that mean. The chip's registers that talk to
the block's ports see the full port budgets only when their clock arrives at the block's mean.

.. list-table:: Insertion delay and port-register skew (ps)
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - Clock and registers
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, top registers, mean
     - 924.5
     - 732.0
     - 621.7
     - 16-7
   * - ``clk``, top port registers from the mean (limit 55.6)
     - 66.1
     - 96.6
     - 115.0
     - 16-7 (24, 54 and 92 of 633 over)
   * - ``cfg_clk``, mean
     - 985.1
     - 745.3
     - 604.0
     - 16-7
   * - ``cfg_clk``, port registers from the mean (limit 111.1)
     - 86.7
     - 75.5
     - 69.4
     - 16-7
   * - ``test_clk``, top registers, mean
     - 925.6
     - 732.3
     - 621.4
     - 16-7
   * - ``clk``, inside the tile from its ``clk`` pin, mean
     - 389.2
     - 288.3
     - 234.3
     - 16-6
   * - ``clk``, tile port registers from the tile's mean (limit 55.6)
     - 30.8
     - 19.9
     - 19.4
     - 16-6
   * - ``clk``, registers between the levels from the top's mean, flat (limit 55.6)
     - 129.5
     -
     - 116.8
     - 16-8 (956 and 841 of 8,095 over)

Flat, the mean arrival of each tile's registers lies 21.3 to 122.6 ps after the top's mean at
SS, and from 32.2 ps before to 49.2 ps after it at FF (run 16-8). The limit of 55.6 ps is 5% of
the period. For ``cfg_clk`` the sign-off allows 5% of its own period, so it passes.

These figures come from the first pass's tree, which the tree builder made over a ring of logic
round the tile row (``runs/16_top_rebuild.rst``). The top's clocks are now built as trunks from
the middle of the south edge with one tap per region (Acrylic-XBAR specification, "Clock
structure"), and the clock pins moved there. On the global route of the top built so (run
17-11, before its repair) the ``clk`` mean was 610.3 ps at SS, 460.5 ps at TT and 377.0 ps at
FF, the port registers lay within 16.4, 14.1 and 15.1 ps of it, and the ``cfg_clk`` mean within
3.5 ps of ``clk``'s. These are global-route estimates. Integration should not close chip-level
paths to the block on any of the figures above until the routed top with the trunks is signed
off.

``test_clk`` in shift
---------------------

In shift the tester drives ``test_clk`` at 100 MHz on ``clk`` and ``cfg_clk`` together and holds
``scan_en`` at 1. ``clk`` and ``cfg_clk`` do not exist in that mode, and shift and func are
never analysed together. ``test_clk`` uses the same trees as the functional clocks, so its
mean insertion delay is close to that of ``clk`` (table above). Its port registers lie within
146.2 ps of the mean at SS and 115.4 ps at FF, against a limit of 500 ps (run 16-7).


Port budgets
============

Each budget is an external delay, counted from the mean clock arrival at the block's registers
of the port's clock, at every corner. The constraints take the register nearest that mean as
the reference pin of every ``set_input_delay`` and ``set_output_delay``. An input's maximum
delay is the time the chip may use after that clock edge to bring data to the pin. An output's
maximum delay is the time left to the chip's capturing register. What remains inside the
block is the period less the external delay and the 33 ps setup uncertainty. Every minimum
delay is 0, so the chip must keep each input stable until the block's mean clock arrival, and
its registers that capture the block's outputs must be clocked no later than that mean.

Every input, the clocks too, is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` or stronger,
and every output sees 2 fF. The sign-off configuration holds the constraints to the same
figures (``[[timing.port]]`` entries in ``signoff/xbar_top.toml`` and its limits): the SDC's
maximum must be at least the entry's and its minimum at most 0.

.. list-table:: ``xbar_top`` port budgets (ps, maximum external delay, every minimum 0)
   :header-rows: 1
   :widths: 34 12 10 10 12 22

   * - Ports
     - Clock (func)
     - func
     - shift
     - Inside (func)
     - Interface
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_tag``, ``in_dest``, ``in_ready``
     - ``clk``
     - 500
     - 500
     - 578
     - Ingress
   * - ``eg_valid``, ``eg_data``, ``eg_last``, ``eg_tag``, ``eg_ready``
     - ``clk``
     - 450
     - 450
     - 628
     - Egress
   * - ``axi_*``
     - ``cfg_clk``
     - 1,100
     - 1,100
     - 1,089
     - AXI4-Lite
   * - ``rst_n``
     - ``clk``
     - 500
     - 500
     - 578
     - Core reset
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 1,100
     - 1,100
     - 1,089
     - Configuration reset
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 500
     - 4,000
     - 578 (5,967 in shift)
     - Scan chain ends
   * - ``scan_en``
     -
     -
     -
     -
     - Static, set by case analysis

In shift every budget counts against ``test_clk``, because the chip's registers on those paths
are clocked by it too. Only the scan ends change.

The tile's budgets split each path that crosses a tile's edge between the two levels. They
concern the chip only through the top's timing, and are given here for a flat analysis. They
count against ``clk`` in func and against ``test_clk`` in shift. Their minimum delays are the hold budgets
between the levels, derived in Acrylic-XBAR specification, "Minimum delays at the tile
boundary".

.. list-table:: ``xbar_tile`` port budgets (ps, maximum delays)
   :header-rows: 1
   :widths: 52 12 12 24

   * - Ports
     - Dir
     - func
     - shift
   * - ``row_valid``, ``row_first``, ``row_data``, ``row_side``
     - in
     - 650
     - 650
   * - ``time_now``, ``tile_id``, ``rst_n``
     - in
     - 600
     - 600
   * - ``chain_in_valid``, ``chain_in_data``
     - in
     - 300
     - 300
   * - ``credit_out``
     - out
     - 700
     - 700
   * - ``chain_out_valid``, ``chain_out_data``
     - out
     - 300
     - 300
   * - ``eg_valid``, ``eg_data``, ``eg_last``, ``eg_tag``, ``eg_ready``
     - out, in
     - 500
     - 500
   * - ``scan_in``, ``scan_out``
     - in, out
     - 650, 700
     - 4,000


Resets
======

Both resets are synchronous and active low, and the block has no reset synchronizer. The chip
must therefore release ``rst_n`` synchronously to ``clk`` and ``cfg_rst_n`` synchronously to
``cfg_clk``, within the budgets above. The clocks must run while a reset is asserted.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 12 22 52

   * - Reset
     - Clock
     - Minimum length
     - Scope
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles
     - Core: shapers, time base, tiles, the core side of the configuration block
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 16 ``cfg_clk`` cycles
     - AXI4-Lite slave and the global registers; sets the shapers' default-rate flag

At power-up both resets are asserted together, and ``cfg_rst_n`` must be released no later than
``rst_n``. After ``rst_n`` ends, every shaper rewrites its SRAM before it accepts traffic, so
``in_ready`` rises 512 to 540 ``clk`` cycles later. Core addresses on AXI4-Lite are held off
until then (STATUS[8]). An access to the global registers presented in the first cycle after
``cfg_rst_n`` ends is accepted within four ``cfg_clk`` cycles. Either reset may also be applied
alone, with the effects given in the specification, section Resets.


Scan
====

Every flop is a scan flop, and the top has eight chains. Chain k runs from ``scan_in[k]``
through shaper group k and then tile k's single chain to ``scan_out[k]``. In the layout of run
16-4 each chain holds 1,190 or 1,191 top flops and the tile's 8,875, so the lengths are 10,066
flops (10,065 for chain 1), 80,527 in all. A full load at 100 MHz takes 10,066 cycles, about
101 us. Every stage of a chain inverts, and each chain as a whole passes its data uninverted.
The scan shift simulation of run 16-8 shifted through every chain of both levels and passed.

``scan_en`` is a static pin: 0 in func, 1 in shift. It is also the test enable of every clock
gate, so in shift every gated register gets the clock. The constraints hold it constant in
each mode, so its changes are not timed, and the chip should make them only while the clocks
are stopped.

A chain that passes from ``clk`` flops to ``cfg_clk`` flops does so through a lockup latch
(``DLLx1``, transparent while its clock is low, clocked from the launching tree). Where a chain
passes into a tile and out of it, a ``DLLx1`` on the net of the tile's ``clk`` pin stands on
each side, because the tile's own tree makes the uncommon clock path there long. The top built
with the clock trunks (run 17-7) has 22 latches: 16 at the tiles and 6 between the clock trees.
The layout of run 16-4 had only the 8 between the trees. Shift setup has more than 4 ns of slack (run 16-7), but shift
hold fails on the same paths as func (below). Func and shift are exclusive, and the
constraints define no capture mode of their own.


Power
=====

Bump map
--------

The block's only supply feed is its own bump pads, 50 in all, on a 50 um grid of ten columns
and five rows. In the layout of run 16-4 the centre of bump (i, j) is at x = 13.760 + 50 i um
and y = 23.660 + 50 j um, for i = 0 to 9 and j = 0 to 4. Column 0 stands over the west SRAM
column, columns 1 to 8 over tiles 0 to 7 and column 9 over the east SRAM column. Rows 1 to 3
stand over the tiles and rows 0 and 4 over the bands beyond their ends.

Bump (i, j) is ``VDD`` when i + j is even and ``VSS`` otherwise, 25 of each. Each bump is a
16 by 16 um pad on M9. Its current enters where the M9 straps of its own rail run under the
pad, which is two straps of 1.6 um for every pad except the two ``VSS`` pads over the west SRAM
column (rows 1 and 3), which cover one. The chip's bump grid must land on these sites, counted
from the block's origin.

Current per bump
----------------

The static current of a rail is the power over the supply voltage, and it scales linearly to
1.25 times the peak workload's power. On the peak workload's full-load window the top's
route stage draws 181.9 mW at TT (run 27-8): 259.9 mA a rail at 0.7 V, 324.8 mA at 1.25
times, which is 13.0 mA a bump on average over the 25 bumps of each rail. The share of each
bump has not been taken from that run's analysis yet. The table below is from the top's
sign-off run 16-7, which took power over the whole workload run, 114.3 mW at TT; that run
holds a 150 us pause with every generator off and about 70 us of light traffic besides its
full-load window, so the table understates the
peak. At run 16-7's power and 0.7 V each rail carries 163.3 mA, and 204.1 mA at 1.25 times,
which is 8.2 mA a bump on average over the 25 bumps of each rail. The share of each bump comes from the IR analysis of run 16-7, which
records the current in every element of the grid. The current that leaves each pad's M9
straps, added over the pads, gives 163.3 mA a rail, which agrees with the figure above, and
scaled by 1.25 it gives the table.

.. list-table:: Current per bump at 1.25 times the whole run's power (mA, run 16-7)
   :header-rows: 1
   :widths: 46 10 16 16 12

   * - Bumps
     - Count
     - Lowest
     - Highest
     - Mean
   * - Over the SRAM columns (columns 0 and 9)
     - 10
     - 10.6
     - 14.4
     - 12.6
   * - Over the tiles (columns 1 to 8, rows 1 to 3)
     - 24
     - 7.0
     - 12.9
     - 8.5
   * - Over the bands (columns 1 to 8, rows 0 and 4)
     - 16
     - 2.7
     - 8.7
     - 4.9

The highest are ``VSS`` (9, 2) at 14.4 mA and ``VDD`` (0, 2) at 13.9 mA. The 114.3 mW is made of
19.1 mW in the top's own cells, 58.8 mW in the eight tiles (7.349 mW each, from the tile's own
workload run) and 36.4 mW in the SRAMs. That last figure adds up only as each SRAM's Liberty
power (2.55 mW in the run's power report) plus the 2 mW per SRAM of the limits, so the SRAMs are
counted at 4.55 mW each where the specification counts 2 mW. The currents are high by that
margin, most of all over the SRAM columns. The activity comes from a simulation without cell
delays, so glitch power is left out.

IR drop between the levels
--------------------------

The limit is 3% static drop per rail at 1.25 times the peak power, which is 2.4% at the
peak workload's own power. The levels' drops add inside a tile, so the budget is split. The
figures below were measured over the peak workload's full-load window; the top's is on its route
stage, whose post-route stages add a few dozen cells at most:

.. list-table:: IR drop on the peak workload, per rail
   :header-rows: 1
   :widths: 30 12 34 24

   * - Level
     - Budget
     - Measured
     - Run
   * - ``xbar_tile``, M6 pins to cells
     - 0.4%
     - 0.349% ``VSS``, 0.342% ``VDD`` (13.36 mW)
     - 27-6
   * - ``xbar_top``, pads to cells and tile pins
     - 2.0%
     - 1.862% ``VDD``, 1.741% ``VSS`` (181.9 mW)
     - 27-8
   * - Sum at each tile
     - 2.4% (3% at 1.25 x)
     - 0.750% (0.937% at 1.25 x), ``u_tile0`` ``VSS``
     - 27-6 and 27-8

The top's worst drop (13.0 mV on ``VDD``) is at a clock buffer of the east trunk tap near
(452.5, 141.2) um, and on ``VSS`` (12.2 mV) near (36.9, 32.4) um in the south-west corner, not
at a tile. The analysis holds
every pad at the ideal supply, so the drop in the bumps, the package and the board is not in
these figures, and the chip must budget it outside the block's 3%.


SRAM timing view
================

``fakeram_256x64`` has a typical-corner Liberty view only. The constraints time it with a 10%
derate in place of the 5% used elsewhere, in both modes, so its read (218 ps typical) is taken
as 240 ps at most. The sign-off marks every path that touches it as an estimate, and its power
as one too. DRC and LVS treat it as a black box with only its LEF pins, and the block's GDS has
no layout for it. The chip must merge the real SRAM's layout and check it there.

The figures that rest on this view are estimates: setup and hold of the shapers' read-modify-
write and of every path into and out of the SRAMs, the flat timing, the power, the current per
bump and the IR drop over the SRAM columns. The worst SRAM paths were read for this document
in func mode on the layout and extraction of run 16-7, with the block's constraints:

.. list-table:: Worst slack of the SRAM paths, func (ps, layout of run 16-7)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Paths
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Into the SRAMs (address, data, enables)
     - +103.1
     - +48.8
     - +512.8
     - -27.6
   * - Out of the SRAMs (``rd_out`` to the shaper)
     - +344.2
     - +96.4
     - +550.3
     - +73.0

The hold miss at FF (``g_shaper[3].u_shaper.op_finish[4]`` into its SRAM) belongs with the
top's open hold misses (section Open items).


Open items
==========

The design is not signed off. These rows stand in ``signoff/pending`` with their figures:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Row
     - Miss
     - Run
   * - ``xbar_top:slack``
     - On the top's route stage: setup -14.5 ps at SS (11 endpoints, from ``u_tile2``'s credit
       pin into a shaper), hold -10.7 ps at FF (14 endpoints, ``g_shaper[7]``'s row registers
       into ``u_tile5``) and -3.1 ps at SS (one input port), both modes.
     - 27-8
   * - ``xbar_top:electrical``
     - On the top's route stage: one data pin at 0.331 ns at SS against 0.32 ns.
     - 27-8
   * - ``xbar_top:record``
     - No passing run of the top has recorded its figures yet.
     -
   * - ``flat_timing``
     - Whole hierarchy: setup -295.0 ps at SS, hold -10.2 ps at FF in ``func`` and -10.8 ps in
       ``shift``.
     - 19-5
   * - ``port_skew``
     - Registers between the levels 60.6 ps from the mean at SS against 55.6 ps.
     - 19-5

The top's timing rows describe its route stage, before the post-route stages that repair
timing and slew; those stages and the top's whole sign-off run have not finished. The
``flat_timing`` and ``port_skew`` rows still describe run 19-5's layout.

Other limitations that integration should know:

* Clock figures above come from layouts before the current RTL and will change with the next
  layout of the top.
* The Makefile builds no LEF or Liberty view of ``xbar_top``.
* The DRC of run 16-7 ran on 240 of the die's 1,200 windows and did not judge 280,149 markers
  in 17 rules that stock blocks break as well. ASAP7 has no LVS deck, so LVS traced the metal
  to the cells' pins without extracting devices, and did not look inside the tiles at the top.
* The SRAM figures are estimates, and the SRAM's power is counted at 4.55 mW in place of
  2 mW (section Power).
