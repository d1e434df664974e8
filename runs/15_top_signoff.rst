The rebuilt top routed with whole runs of both levels, the tile signed off, hold off the setup paths
====================================================================================================

These runs route the top with the rebuilt tree of runs 14, run ``signoff`` whole at both
levels and ``make signoff`` end to end, finish the tile's slew stage with a smaller hold
margin, and find why the tree stage's hold repair costs the top its setup at SS.

The tree stage with HB1 and HB2 only (runs 15-1 and 15-2)
---------------------------------------------------------

Commit 295d661 frees only the HB1 and HB2 delay cells for the tree stage's hold repair (run
14-12 had shown the change in a scratch folder). In the flow the stage repeated run 14-12's
figures: the repair found 4,790 hold endpoints, inserted 173 hold buffers and stopped
(``RSZ-0064``), and the stage gate read::

    cells 53874   setup_wns_ps_WC -256.0   setup_tns_ps_WC -2244.2
    hold_wns_ps_WC 7.4   hold_wns_ps_BC -31.2   hold_tns_ps_BC -551.3
    mean_latency_ps_clk_WC 882.2   mean_latency_ps_cfg_clk_WC 924.6   clock_slew_ps_WC 91.6

Global routing (run 15-2) ended with no overflow, and its gate read setup -545.9 ps at SS
(TNS -11,100.8 ps), hold -136.2 ps at FF (TNS -29,396.2 ps), mean latencies 903.0 ps
(``clk``) and 970.6 ps (``cfg_clk``) at SS and 131.7 ps of clock slew at SS
(``u_timebase.tile_time[48]``). Against run 14-10 (-573.1 and -87.3 ps) setup gained 27 ps
and hold lost 49 ps.

Why the hold repair costs setup (probes on run 15-1's database)
---------------------------------------------------------------

The worst setup path at SS after the tree stage (placement parasitics, both corners loaded)::

    u_cfg.op_addr[13]$_DFFE_PP_/CLK (cfg_clk)          969.1
    hold16031/Y (HB2xp67_ASAP7_75t_R)        108.9   1170.9
    hold16032/Y (HB2xp67_ASAP7_75t_R)        114.3   1353.5
    place9848/Y (BUFx2_ASAP7_75t_L), 30 loads 102.1  1557.1
    hold15161/Y (HB2xp67_ASAP7_75t_R)        143.5   1857.8
    hold15162/Y (HB2xp67_ASAP7_75t_R)        138.9   2098.1
    u_cfg.ram_req_valid[4]$_SDFFE_PN0P_/D (clk)       2134.0   required 1878.1, slack -256.0

Four of the repair's hold buffers, 505 ps at SS, sit on the shared part of the decode from
``op_addr`` to the request registers; without them the path has about +250 ps. The repair
table started at -146.2 ps (``u_reset.cfg_rst_in``) with the shapers' ingress registers
(from the ``in_data`` ports) and ``u_cfg.cmd_data`` and ``u_cfg.axi_rdata`` (``cfg_clk`` to
``clk``) at -86 to -118 ps. The two clocks enter at two ports, so a path between them gets
the full 5% derate on both trees with no common path to give back, and the trees do not
agree in both corners: over u_cfg's registers, ``cfg_clk`` arrives 45.5 ps before ``clk`` at
FF (554.5 against 600.0 ps) and 32.8 ps after it at SS (920.2 against 887.4 ps).

A probe (not in the flow) on the stage's database took out every hold buffer that lies on a
setup path missing at SS, then put a delay cell ahead of each endpoint still under 10 ps of
hold, sized to that endpoint's setup slack at SS (HB2 from 160 ps, HB1 from 100 ps, BUFx2
from 50 ps, nothing under 50 ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - after the tree stage (run 15-1)
     - 59,074
     - -256.0
     - -31.2
   * - 220 hold buffers taken out
     - 58,854
     - +0.1
     - -79.6
   * - 242, 79, 51, 23, 11 endpoint delay cells (five rounds)
     - 59,260
     - +0.1
     - -5.1

28 endpoints were left under the margin for want of setup slack.

The hook of the tree stage (``top_cts_hold.tcl``, not yet committed) was run in a
scratch folder on the placed top. Sourced before the stage's legalization (scratch run
15-7a), it found no setup path missing (worst +0.1 ps), and the stage still ended at
-255.95 ps after ``detailed_placement`` (hold -5.07 ps): the hold cells are timed where the
repair puts them, and the legalization, which moved one cell by 93 um, changes their wires;
which cells moved was not measured. Sourced after a first legalization (scratch run 15-7b),
it took out 144 hold buffers (setup +0.2 ps, hold -94.8 ps), and the first round of endpoint
cells brought setup to -645.3 ps: the cells for the tiles' input pins went to the tile's
origin, far from the pin, where one HB1 took 571.9 ps to drive 38.6 fF of wire to
``u_tile6/eg_ready`` (stage end: setup -658.28 ps, hold -5.07 ps). The hook now puts each
cell at its endpoint pin (scratch run 15-7c).

The tile's whole run on eco_hold (run 15-3)
-------------------------------------------

``signoff run signoff/xbar_tile.toml`` (variant ``eco_hold``, 4 cores, 47 min) at commit
295d661 repeated run 13-1: SIGNOFF OPEN, 24 checks passed; open are the clock-pin slew at TT
(78.8 ps against 60 at three pins), the data slew (81 pins over 0.32 ns at SS, worst 0.493 ns)
and the record.

The tile's slew stage with a hold margin of 5 ps (runs 15-4 to 15-6)
--------------------------------------------------------------------

Run 14-11's slew stage repaired hold to 12 ps, put 629 hold buffers on scan inputs and
touched 1,303 nets, and its detailed routing did not converge. The margin is now 5 ps, the
least margin of the layout the stage starts from (``eco_hold``: +5.5 ps at FF), and the
floor 3 ps (commit 550e0fc). The stage (``make tile-slew``, 6 threads, 69 min)::

    tile slew eco: routed           3 clock pins over 60 ps, 105 pins over 300 ps
    tile slew eco: hold finished    0 clock pins over 60 ps, 0 pins over 300 ps
    tile slew eco: 35 new or resized cells (threshold-voltage swaps not counted)
    tile slew eco: 14 cells legalized over 5 um from where they were put, at most 13.0 um
    tile slew eco: 48 nets to route again
    tile slew eco: 0 routing violations

The hold repair added no cell. Detailed routing started at 1,120 violations and reached 0 at
its seventh pass. The stage gate on the extracted layout read setup +8.5 ps at SS, hold +6.0
ps at FF and +10.4 ps at SS, clock slew 54.8 ps at TT, no routing marker, 30,941 cells.

``signoff run signoff/xbar_tile.toml -D variant=eco_slew --only electrical,clocks,slack``
(run 15-5) passed every item of the three checks and failed only on the two pending rows that
no longer had a miss under them (``nothing fails under the pending row``). With the tile's
rows taken off the pending list, the whole run with ``--record`` (run 15-6, 4 cores, 46 min)
ended::

    SIGNOFF PASS xbar_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup +8.5 ps and hold +5.4 ps, and wrote its 44 figures to ``runs/signoff.csv``. The
top of these runs is still built on the tile's ``eco_hold`` views, so ``eco_slew`` becomes
the final variant only after the top's runs below.

The top routed (run 15-8)
-------------------------

Detailed routing of run 15-2's global route (10 threads) started at 23,704 violations after
its first pass and ended with none after nine passes; with the antenna check, fill, the final
report, the GDS with the tile's layout merged in, the route gates of both modes and the
picture the stage took 155 min. The route gate, on the extracted layout::

    func   setup_wns_ps_WC -681.6   hold_wns_ps_WC -62.6   hold_wns_ps_TC -137.7   hold_wns_ps_BC -193.4
           setup_wns_ps_TC -66.6    setup_wns_ps_BC 69.0   drc_markers 0   clock_slew_ps_WC 123.1
           mean_latency_ps_clk_WC 905.6   mean_latency_ps_cfg_clk_WC 976.0
    shift  4784 endpoints behind clock gates (excused), setup +4408.0 ps, hold -138.8 ps at FF

The worst setup path is the one of the tree stage (``u_cfg.op_addr[13]`` to
``u_cfg.ram_req_valid[4]`` through the repair's HB2 cells); the tree stage's hold hook above
came after this route.

The top's whole run (run 15-9) and make signoff end to end (run 15-10)
----------------------------------------------------------------------

``make signoff SIGNOFF_JOBS=12`` at commit 550e0fc (the top of run 15-8, the tile on
``eco_hold``) ran every step; its two builds found nothing to do. Its results::

    FAIL signoff_xbar_tile 1636 s: SIGNOFF OPEN xbar_tile (not signed off): 24 passed; open: clocks, electrical, record
    FAIL signoff_xbar_top 3421 s: SIGNOFF OPEN xbar_top (not signed off): 25 passed; open: slack, clocks, electrical, levels, record
    PASS slvt_share 1 s: SLVT PASS tile 4.9% (1,499 of 30,906), top 6.9% (3,713 of 53,874), whole 5.2% (15,705 of 301,122); limit 25% at each level
    PASS utilization 7 s: UTILIZATION PASS tile start 54.1% (target 54 +- 1), tile final 73.9%, top final 75.7% (own cells 22.5% of the core less the macros)
    FAIL flat_timing 1274 s: FLAT TIMING FAIL in 4 of 4 mode and corner sessions
    FAIL port_skew 1505 s: PORT SKEW FAIL in 2 of 4 mode and corner sessions
    PASS ir_sum 2 s: IR SUM PASS worst 0.624% at u_tile0 VSS (tile 0.377% + top 0.247%) at the workload's power, 0.780% at 1.25 x; limit 3% at 1.25 x; 0 of 16 tile rails over
    PASS clock_slew 0 s: CLOCK SLEW PASS no SDC limits clock-path slew
    PASS four_state_reset 11 s: FOUR-STATE PASS
    PASS scan_shift_tile 91 s: SCAN SHIFT PASS xbar_tile: chain lengths 8875, all 8875 scan flops on a chain, none inverting
    PASS scan_shift_top 336 s: SCAN SHIFT PASS xbar_top: chain lengths 10066 10065 10066 10066 10066 10066 10066 10066, all 80527 scan flops on a chain, none inverting
    MAKE SIGNOFF FAIL: 9 steps passed, failed: signoff_xbar_tile signoff_xbar_top flat_timing port_skew

It took 138 min. The top's whole run passed DRC (on 240 of the die's 1,200 windows, drawn by
the tool; the SRAMs taken as their LEF pins; 279,245 markers in 18 rules that stock blocks
break too, which the check does not judge), LVS, IR drop (1.865% on VDD and 1.954% on VSS against 2%, both at
``wire13618``), equivalence with the synthesized netlist (769 outputs, 9,528 registers) and
with the RTL (9,472 registers), structure, the crossings, the grid, power (114.2 mW at TT on
the workload, 95.2 mW of it in the SRAMs), gate-level simulation and mutants. Its open items::

    fail setup/func/SS: -0.68161 ns, u_cfg.op_addr[13]$_DFFE_PP_/QN to u_cfg.ram_req_valid[4]$_SDFFE_PN0P_/D; 255 of 25518 endpoints miss
    fail hold/func/FF: -0.19339 ns, g_shaper[3].u_shaper.g_buffer[0].g_beat[2].beat_store[39]$_DFF_P_/QN to g_shaper[3].u_shaper.op_finish[1]$_DFFE_PP_/SI; 1344 of 25518 endpoints miss
    fail output_hold/func/FF: -0.00573 ns, ... to scan_out[1]; 2 of 777 endpoints miss
    fail port_skew/func/SS/clk: 0.11694 ns (at most 0.05555), g_shaper[3].u_shaper.ingress_data[57]$_DFF_P_/CLK at 1.023, mean 0.9056; 42 of 634 port registers over
    fail slew/func/TT: 119.78 ps (at most 60), u_timebase.tile_time[48]$_DFF_P_/CLK; 28 of 9535 pins over
    fail slew/func/SS: 483 pins over; worst wire13618/A 0.6581 ns (at most 0.32)
    fail xbar_tile: build/signoff/xbar_tile/report.json says OPEN

Against run 13-2 (the tree of run 12-4): setup -681.6 against -398.1 ps, hold at FF -193.4
against -114.1 ps, port skew at SS 116.9 against 211.7 ps, data-slew pins at SS 483 against
654, mean ``clk`` latency at SS 905.6 against 1,178.8 ps. The flat timing of the whole
hierarchy reads the top's figures (setup -681.6 ps at SS, hold -193.4 ps at FF), and the port
skew across the levels 117.9 ps at SS and 174.0 ps at FF at
``g_shaper[3].u_shaper.row_side[4]``, with the tiles' means -15.6 to +98.1 ps from the top's at
SS.

After these runs
----------------

With the top's runs done, the tile's final variant became ``eco_slew`` (commit ac46e78: the
abstract stage, the top's sign-off configuration and the scan shift read it; the tile's
pending rows are gone and its record is in ``runs/signoff.csv``) and the tree stage sources
the hold hook (commit 2fcba20). ``make`` therefore builds the tile's views and the whole top
again from the floorplan; that build was not started in this session, because with a route of
about 155 min and a whole run of about 60 min it could not end before the session did.

Not run or not checked
----------------------

The top has not been built on the tile's ``eco_slew`` views or with the hold hook in the flow:
the hook's figures come from a scratch tree stage with placement parasitics, and how much of
its gain survives global and detailed routing is not known. The tile's picture is still that
of run 12-2. Which cells the tree stage's legalization moved (run 15-7a) was not measured.
``signoff run --only rtl`` passed inside the top's whole run (run 15-9), so the
``[[inserted]]`` hold of run 14 is now checked there.
