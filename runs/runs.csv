run,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
01,2b9bd1b,xbar_tile,synth,,,,,,2949.2,QUEUE_DEPTH 2 trial synthesis: 16830 cells (runs/qd_choice.rst)
02,2b9bd1b,xbar_tile,synth,,,,,,4058.7,QUEUE_DEPTH 3 scratch synthesis: 22558 cells (runs/qd_choice.rst)
03,1ad163c,xbar_tile,place,151.5,0.0,,,,4791.2,SS with placement parasitics and ideal clocks; die 49.302 x 183.060 um; utilization 54.9%; SLVT 13.8% of cells
04,f49cb75,xbar_top,place,2.5,0.0,,,,6256.0,SS placement parasitics; die 477.522 x 247.320 um; 40744 cells; SLVT 6.0%; region for cfg/reset/time-base registers (runs/04_top_place.rst)
05,269b6cb,xbar_top,place,140.4,0.0,,,,,SS placement parasitics after registering the die-wide paths; 39095 cells at synthesis; same floorplan and region (runs/04_top_place.rst)
06-1,93c3e72,xbar_tile,cts,,,,,,,stopped in CTS repair (RSZ-0060 max buffer count after 5437 hold buffers); chain by location 10.1 mm crossed clock-gate branches; 8128 hold endpoints at a 10 ps margin; uncommitted flow changes
06-2,93c3e72,xbar_tile,global_route,125.0,0.0,6.0,158884,,5668.8,CTS figures at WC/BC with placement parasitics; chain ordered by clock-gate branch (74.6 mm); hold margin 6 ps; global route stopped by hand at 25 overflow iterations (tree NDR); utilization 65.0%; uncommitted flow changes
06-3,93c3e72,xbar_tile,global_route,119.5,0.0,5.8,192658,,6394.0,103 clock gates split into 604 by location; nearest-flop chain with branch penalty (24.8 mm); 5598 hold buffers; global route stopped by hand (tree NDR); utilization 73.3%; uncommitted flow changes
06-4,4066236,xbar_tile,global_route,,,,0,,6394.0,diagnosis on the 06-3 CTS database with the tree's non-default rules removed: no overflow at 54.9% of capacity and 423704 um; uncommitted flow changes
10-1,89c9051,xbar_top,place,-364.0,-1144.9,-7.6,,,6486.1,scratch build on the tile's floorplan abstract and scratch views (estimate); 8 chains of 1190 flops ending on the tiles; scan_out ports of tiles 3-7 miss the 500 ps budget (runs/10_top_route.rst); uncommitted flow changes
07-1,25fbf3d,xbar_tile,cts,,,,,,,stopped in hold repair after the tree (RSZ-0060 at 5662 buffers); 3348 hold endpoints at FF led by the input registers (worst -56.4 ps); utilization 69% before repair (runs/07_tile_route.rst)
07-2,6cedf89,xbar_tile,route,-92.8,-6190.0,-4.6,0,0,6385.2,"HB delay cells freed for hold repair (1073 buffers); CTS -9.2 ps, global route -11.5 ps at SS; routed 73.2% utilization, 30801 cells, SLVT 4.7%; detailed route 2 h 04 min on 6 threads (runs/07_tile_route.rst)"
08,6cedf89,xbar_tile,signoff,-92.8,-6190.0,-4.6,0,0,6385.2,whole signoff run: SIGNOFF FAIL with 22 checks passed; failed gatesim slack clocks electrical record (runs/07_tile_route.rst)
09-1,05b0eca,xbar_tile,eco,-138.7,-5625.3,-31.6,,0,6399.1,post-route change with repair_design and repair_timing on nets timed without wires; entry clocks delayed; discarded (runs/09_tile_eco.rst); uncommitted flow changes
09-2,2fff826,xbar_tile,eco,-1.8,-1.8,5.5,,0,6395.5,entry clocks delayed; sizing and threshold-voltage swaps in place on the extracted parasitics; 106 hold buffers; 286 nets routed again in 67 min; clock slew 78.8 ps at TT (runs/09_tile_eco.rst)
10-2,05b0eca,xbar_top,cts,,,,,,,stopped in the tree stage: DPL-0036 on 7 register-tree buffers above the configuration region (runs/10_top_route.rst); tile views of run 07-2 by hand
10-3,05b0eca,xbar_top,global_route,-217.6,-8896.8,-263.8,4152,,8500.9,"tree stage passed (CTS figures; latency 999 ps at SS); global route stopped on 4152 overflows, 85% over the tiles at zero capacity led by tile_time (runs/10_top_route.rst); tile views of run 07-2 by hand"
09-3,2fff826,xbar_tile,eco_vt,10.9,0.0,4.5,,0,6395.5,threshold-voltage pass: 7 swaps kept one by one (a whole round of 10 took hold at FF to 1.6 ps); hold 1.7 ps at SS; SLVT 4.9%; clock slew 78.8 ps at TT (runs/09_tile_eco.rst)
11-1,2fff826,xbar_tile,signoff,10.9,0.0,1.7,0,0,6395.5,whole signoff run on eco_vt: SIGNOFF FAIL with 22 passed; slack and gatesim failed only on their stale pending rows; open clocks (78.8 ps at TT) electrical (80 slew pins) record; IR 0.38% (runs/09_tile_eco.rst)
11-2,23bab16,xbar_tile,signoff,10.9,0.0,1.7,0,0,6395.5,whole signoff run repeated with the stale pending rows removed: SIGNOFF OPEN with 24 passed; open clocks (78.8 ps at TT) electrical (80 slew pins) record (runs/09_tile_eco.rst)
12-1,02497e7,xbar_tile,eco_pins,10.9,0.0,-7.1,,0,6395.5,top-driven pins moved to the south edge after routing; 24 nets routed again; hold at SS -7.1 ps from the clock pin's new wire (runs/12_top_route.rst)
12-2,02497e7,xbar_tile,eco_hold,10.9,0.0,6.0,,0,6398.0,hold repair after the pin move: 24 cells and 48 nets; hold +13.4/+10.9/+6.0 ps at SS/TT/FF (runs/12_top_route.rst)
12-3,02497e7,xbar_top,global_route,120.4,0.0,-7.8,0,,,global route of the placed top outside the flow (eco_pins views): no overflow in 2 min 26 s; placement setup +120.4 ps at SS (runs/12_top_route.rst)
13-1,02497e7,xbar_tile,signoff,10.9,0.0,5.5,0,0,6398.0,whole signoff run on eco_hold: SIGNOFF OPEN with 24 passed; open clocks (78.8 ps at TT) electrical (81 slew pins at SS) record; hold +5.5 ps at FF; IR 0.38% (runs/12_top_route.rst)
12-4,02497e7,xbar_top,route,-398.1,-20705.3,-114.0,0,0,8045.4,tree (at 02497e7) with clock gates on the register tree and tiles balanced (hold -26.5 ps at FF after the tree); global route with raised capacity: no overflow; detailed route 0 violations after 14 passes; GDS merged with the tile (global-route and GDS stages as in 1bef399 and after) (runs/12_top_route.rst)
13-2,1bef399,xbar_top,signoff,-398.1,-20705.3,-114.1,0,0,8045.4,"whole signoff run on the routed top: routed checks pass (antenna grid crossings power gatesim routing lvs ir parasitics corners) and fail only on stale pending rows; open slack clocks (port skew 211.7 ps) electrical (654 slew pins) structure equiv rtl; IR 1.89%; SIGNOFF FAIL with 7 passed, every failed check only on its stale pending row; DRC passes; IR sum 0.778% at 1.25 x (runs/12_top_route.rst)"
13-3,5bfd7c7,both,flat,-398.1,-59001.7,-129.7,,,,flat timing of the whole hierarchy on runs 13-1 and 13-2 (annotation count of loaded drivers only): FAIL setup -398.1 ps at func SS and hold -129.7 ps at func FF; port skew 217.5 ps across the levels; IR sum PASS 0.778% at 1.25 x (runs/12_top_route.rst)
14-1,0922b56,xbar_top,probe,,,,,,,probe of run 12-4's routed top at SS: registers clocked 1020.7 to 1494.8 ps and tile clock pins 861.4 to 1025.9 ps; the tree builder's macro tree held the tiles and the 80 clock gates in clusters of 4 within 366 um (runs/14_top_tree.rst)
14-2,0922b56,xbar_top,cts,,,,,,,tree builder alone on run 12-3's placement in a scratch folder: tiles off the net and clock gates clustered by 10 within 60 um give ungated registers 526.7 to 740.0 ps and gated 531.0 to 670.4 ps at SS (runs/14_top_tree.rst)
14-3,0922b56,xbar_top,cts,,,,,,,branch balance and tile chains (flow/scripts/top_cts_tree.tcl in the working tree) tried on run 14-2's tree: 244 delay buffers give 688.8 to 711.9 ps (5% to 95%) at SS; balanced at FF 481.1 to 498.2 ps at FF and 726.1 to 789.0 ps at SS (runs/14_top_tree.rst)
14-4,0922b56,xbar_top,cts,,,,,,,the tree stage with the hook on run 12-3's placement in a scratch folder (balanced at SS): hold repair stopped at RSZ-0060 after 9941 hold buffers (runs/14_top_tree.rst)
14-5,0922b56,xbar_top,cts,-85.7,-1190.0,-64.3,,,7861.5,top placed again on eco_hold views (42226 cells; setup +130.7 ps at SS placed) and its tree stage balanced at FF: tiles 180 ps late and cfg_clk 127 ps late at SS; stopped in global route (runs/14_top_tree.rst)
14-6,0922b56,xbar_top,cts,,,,,,,tree stage with chains chosen over both corners: tile pins 4 to 11 ps early at SS and 20 to 47 ps early at FF; stopped on the cfg_clk step (0.8 ps from the first buffer) (runs/14_top_tree.rst)
14-7,0922b56,xbar_top,global_route,-520.1,-12129.8,-132.6,0,,7866.8,"tree stage: setup -432.2 ps at SS through four HB4 hold cells on a cfg_clk to clk path and hold -18.8 ps at FF; global route (clock nets from M4, no repair): setup -520.1 ps at SS and hold -132.6 ps at FF from a long clock branch; detailed route stopped (runs/14_top_tree.rst)"
14-8,0922b56,xbar_top,global_route,,,,0,,,global route with clock nets on M5 to M7 and the stage's repair: its legalization stopped on 3 repair buffers over the tiles (DPL-0036 with a reach of 60 um) (runs/14_top_tree.rst)
14-9,0922b56,xbar_top,global_route,,,,0,,,as run 14-8 with a reach of 120 um in the hook: the same 3 buffers failed; the reach did not reach the repair's legalization (stock 500 sites by 100 rows); repair skipped again (runs/14_top_tree.rst)
14-10,341fe0d,xbar_top,global_route,-573.1,-10942.2,-87.3,0,,,tree of run 14-7; clock nets on M5 to M7 and no stage repair: setup -573.1 ps at SS and hold -87.3 ps at FF at global route (runs/14_top_tree.rst)
14-11,341fe0d,xbar_tile,eco,,,,,1,,tile slew stage on eco_hold: 663 new or resized cells and 1303 nets rerouted; detailed routing down to 1 violation after 37 passes and stopped at the 43rd; not the final variant (runs/14_top_tree.rst)
14-12,9aaee98,xbar_top,cts,-255.95,-2245.88,-31.16,,,,tree stage of run 14-7 in a scratch folder with only HB1 and HB2 freed for hold repair (hook copy not committed): 173 hold buffers; setup -255.95 ps at SS against -432.2 ps (runs/14_top_tree.rst)
15-1,295d661,xbar_top,cts,-256.0,-2244.2,-31.2,,,7856.5,tree stage in the flow with only HB1 and HB2 for hold repair: 173 hold buffers and 53874 cells; hold 7.4 ps at SS; latency clk 882.2 ps and cfg_clk 924.6 ps at SS (runs/15_top_signoff.rst)
15-2,295d661,xbar_top,global_route,-545.9,-11100.8,-136.2,0,,7856.5,global route of run 15-1 with clock nets on M5 to M7 and no stage repair; latency clk 903.0 ps and cfg_clk 970.6 ps at SS; clock slew 131.7 ps (runs/15_top_signoff.rst)
15-3,295d661,xbar_tile,signoff,10.9,0.0,5.5,0,0,6398.0,whole signoff run on eco_hold repeated: SIGNOFF OPEN with 24 passed; open clocks (78.8 ps at TT) electrical (81 slew pins) record (runs/15_top_signoff.rst)
15-4,550e0fc,xbar_tile,eco,8.5,0.0,6.0,,0,6403.3,tile slew stage with a hold margin of 5 ps: 35 new or resized cells; 48 nets rerouted; detailed routing from 1120 violations to 0 at its seventh pass; clock slew 54.8 ps at TT (runs/15_top_signoff.rst)
15-5,550e0fc,xbar_tile,signoff,8.5,0.0,5.4,,,6403.3,signoff --only electrical clocks slack on eco_slew: every item passes; fails only on the two stale pending rows of the tile (runs/15_top_signoff.rst)
15-6,550e0fc,xbar_tile,signoff,8.5,0.0,5.4,0,0,6403.3,whole signoff run on eco_slew with the tile's pending rows taken off and --record: SIGNOFF PASS with 26 passed; 44 figures to runs/signoff.csv (runs/15_top_signoff.rst)
15-7a,550e0fc,xbar_top,cts,-255.95,-2235.9,-5.07,,,,scratch tree stage with the hold hook before legalization: no setup path missing in the hook; stage ends at -255.95 ps after legalization (runs/15_top_signoff.rst)
15-7b,550e0fc,xbar_top,cts,-658.28,-1067.8,-5.07,,,,scratch tree stage with the hold hook after legalization: 144 hold buffers out; endpoint cells of the tiles' pins at the tile's origin (one HB1 571.9 ps) (runs/15_top_signoff.rst)
15-8,295d661,xbar_top,route,-681.6,-22627.3,-193.4,0,0,7856.5,detailed route of run 15-2: 0 violations after 9 passes (155 min on 10 threads with the final report and GDS); hold -62.6 ps at SS and -137.7 ps at TT; setup -66.6 ps at TT; clock slew 123.1 ps (runs/15_top_signoff.rst)
15-7c,2fcba20,xbar_top,cts,-1.10,-1.87,-5.07,,,,scratch tree stage with the hold hook after legalization and endpoint cells at their pins: 144 hold buffers out; 378 endpoint cells in; 27 endpoints left for want of setup slack (runs/15_top_signoff.rst)
15-9,550e0fc,xbar_top,signoff,-681.6,-22740.0,-193.4,0,0,7856.5,"whole signoff run in make signoff on run 15-8 and the eco_hold tile: SIGNOFF OPEN with 25 passed (DRC LVS IR 1.95% equiv rtl structure gatesim power); open slack clocks (port skew 116.9 ps at SS; clock slew 119.8 ps at TT) electrical (483 pins) levels record (runs/15_top_signoff.rst)"
15-10,550e0fc,both,signoff,-681.6,-50354.3,-193.4,,,,"make signoff end to end (138 min): 9 steps passed; failed signoff_xbar_tile (OPEN) signoff_xbar_top (OPEN) flat_timing port_skew (117.9 ps at SS and 174.0 ps at FF); ir_sum 0.780% at 1.25 x; both scan shifts pass (runs/15_top_signoff.rst)"
16-1,a5133ff,xbar_top,place,116.8,0.0,-7.9,,,6538.5,top placed again on the tile's eco_slew views (42231 cells; hold at FF on placement parasitics) (runs/16_top_rebuild.rst)
16-2,a5133ff,xbar_top,cts,-11.1,-14.7,-6.6,,,7884.4,tree stage with the hold hook in the flow: 146 hold buffers off setup paths and 318 endpoint cells; 47 endpoints left; latency clk 892.3 ps and cfg_clk 921.9 ps at SS; 54232 cells (runs/16_top_rebuild.rst)
16-3,a5133ff,xbar_top,global_route,-138.6,-6925.5,-66.2,0,,7884.4,global route of run 16-2 without the stage's repair: hold -22.9 ps at SS; port registers 66.9 ps at SS and 76.0 ps at FF from the mean (runs/16_top_rebuild.rst)
16-4,a5133ff,xbar_top,route,-191.1,-19889.8,-130.5,0,0,7884.4,detailed route of run 16-3: 0 violations after 8 passes in 103 min; hold -63.3 ps at SS and -70.7 ps at TT; clock slew 89.5 ps (runs/16_top_rebuild.rst)
16-5a,a5133ff,xbar_top,global_route,,,,,,,scratch global-route stage with the tree balanced again on its parasitics level by level (run 15-1's tree): about 40 s a round; stopped after 45 min (runs/16_top_rebuild.rst)
16-5b,a5133ff,xbar_top,global_route,,,,,,,scratch balance planned whole at FF (run 16-2's tree) in two rounds: 5% to 95% at FF 657.0 to 682.6 ps then 679.0 to 713.9 ps; the tiles' pins counted as registers (chains 600 ps late); stopped on EST-0104 after deleting hold buffers (runs/16_top_rebuild.rst)
16-5c,05ebdb5,xbar_top,global_route,-169.1,,-109.9,,,,scratch balance in one round at FF with the tiles left out: 248.6 ps of skew at SS on a hold path; hold step stopped in its first round after 30 min (runs/16_top_rebuild.rst)
16-5d,05ebdb5,xbar_top,global_route,-128.8,,-36.7,0,,,scratch balance over both corners then hold at the endpoints: port registers 50.0 ps at SS and 53.8 ps at FF from the mean; 248 tree and 2722 hold cells; 52 min (runs/16_top_rebuild.rst)
16-6,05ebdb5,xbar_tile,signoff,8.5,0.0,5.4,0,0,6403.3,whole signoff run in make signoff on eco_slew: SIGNOFF PASS with 27 passed (runs/16_top_rebuild.rst)
16-7,05ebdb5,xbar_top,signoff,-191.1,-19760.0,-130.5,0,0,7884.4,"whole signoff run in make signoff on run 16-4: SIGNOFF FAIL on the stale levels pending row with 25 passed (DRC LVS IR 1.66% equiv gatesim power); open slack clocks (port skew 66.1 ps at SS, 115.0 ps at FF; clock slew 87.4 ps at TT) electrical (547 pins) record (runs/16_top_rebuild.rst)"
16-8,05ebdb5,both,signoff,-267.2,-56771.2,-130.5,,,,"make signoff end to end with its steps side by side (117 min): 10 steps passed; failed signoff_xbar_top (levels row stale; slack clocks electrical record open) flat_timing (setup -267.2 ps at SS) port_skew (129.5 ps at SS, 116.8 ps at FF); tile SIGNOFF PASS; ir_sum 0.780% at 1.25 x (runs/16_top_rebuild.rst)"
16-9,4073baa,xbar_top,route,-193.9,,-92.9,0,0,,"scratch detailed route of run 16-5d (14 threads, 0 violations): hold -37.6 ps at SS and -38.0 ps at TT; port registers 53.0 ps at SS (none over) and 92.7 ps at FF (47 over) from the mean; clock slew 139.7 ps at u_tile3/clk; 57213 cells; no signoff run (runs/16_top_rebuild.rst)"
17-1,9841a02,xbar_top,cts,71.7,,10.0,,,,"scratch tree stage with the first clock trunk on run 16-1's placement, clock ports moved to the south edge: 60 trunk cells, 41 taps, 339 pads of 30 um along the bands; taps 539.6 to 568.8 ps at SS and 329.0 to 358.4 ps at FF; port registers within 18.4 ps of the mean; 7.7 min (runs/17_top_clock_structure.rst)"
17-2,9841a02,xbar_top,global_route,-220.3,-13184.7,-118.4,0,,,"scratch stock global route of run 17-1: taps 567 to 785 ps at SS, port registers 109.0 ps at SS from the mean; pads' nets detoured in the south band (runs/17_top_clock_structure.rst)"
17-3,9841a02,xbar_top,global_route,,,,0,,,"run 17-2 with the trunk's non-default rule taken off: taps 425 to 557 ps at TT against 424 to 597 ps (runs/17_top_clock_structure.rst)"
17-4,9841a02,xbar_top,cts,62.9,,9.6,,,,"scratch tree stage with pads zig-zagging up and down (15 um in bands, 30 um in columns) and new cells kept in the configuration region's group: 467 pads; taps 577.8 to 609.1 ps at SS and 355.1 to 381.0 ps at FF (runs/17_top_clock_structure.rst)"
17-5,9841a02,xbar_top,global_route,-176.8,-21470.7,-34.8,0,,,"scratch global route of run 17-4 with the taps corrected on its parasitics (8+3 pads added, 17+10 removed), no repair: taps 577.6 to 609.8 ps at SS and 354.4 to 380.3 ps at FF; port registers within 30.9/26.7/24.8 ps of the mean at SS/TT/FF; cfg_clk mean within 8.1 ps of clk's (runs/17_top_clock_structure.rst)"
17-6,95c656e,xbar_top,report,,,,,,,"flat timing by interface (scripts/flat_check.sh interfaces) on run 16-4's routed top: row buses setup -267.2 ps at SS; hold at FF -38.0 ps egress, -16.5 ps register chain, -0.3 ps credits; cfg_clk 51.8 ps after clk at u_cfg at SS, 29.7 ps before at FF (doc/design_review.rst R16, R17)"
17-7,8dfff8d,xbar_top,cts,0.0,0.0,10.0,,,,"make xbar_top-cts with the trunks, clock ports on the south edge and the tile lockup latches (22 latches): 482 pads; taps 582.0 to 611.7 ps at SS and 357.2 to 382.1 ps at FF; hold +11.8 ps at SS; mean latency 596.2 ps (clk) and 598.5 ps (cfg_clk) at SS; clock slew 61.2 ps at SS (runs/17_top_clock_structure.rst)"
17-8,9841a02,xbar_top,global_route,,,,,,,"scratch: the route stage's repair after the balance stopped on EST-0104 in the balance's session and on DPL-0036 in a fresh one (a buffer inside the configuration region) (runs/17_top_clock_structure.rst)"
17-9,9841a02,xbar_top,global_route,-45.5,,-34.8,,,,"scratch fresh session on run 17-5 with the configuration region set aside: repair_design in 619 to 676 s took setup at SS from -183.5 to -45.5 ps; incremental route clean (runs/17_top_clock_structure.rst)"
17-10,f76467d,xbar_top,route,-142.5,-6542.5,-80.6,,,,"scratch hold ECO (flow/scripts/top_eco_hold.tcl) on run 16-4's routed top: 379 tree-stage hold cells removed and 2825 added; in-session hold +6.8 ps at SS, -12.2 ps at TT, -80.6 ps at FF; incremental detailed route stopped at 80% of its first pass with 11409 violations (runs/17_top_clock_structure.rst)"
17-11,9e8a535,xbar_top,global_route,-3.8,-3.8,0.3,0,,7677.5,"global route of the rebuilt top with the taps corrected (taps 597.5 to 623.2 ps at SS, 366.3 to 394.6 ps at FF; port registers within 16.4/14.1/15.1 ps of the mean at SS/TT/FF before the repair) and the repair after it (839 buffers, 553 hold buffers); hold +1.5 ps at SS; clock slew 98.1 ps at u_tile4/clk (its tap legalized 30 um away); 49191 cells (runs/17_top_clock_structure.rst)"
17-12,9e8a535,xbar_top,route,,,,,83506,,"detailed route of the rebuilt top: 83506 violations after the first pass (74 min on 10 threads; run 16-4: 24401) and 69079 at 40% of the second; stopped as not converging (runs/17_top_clock_structure.rst)"
17-13,ef2dfc7,both,report,-348.9,-39722.7,-8.3,,,,"flat checks on the rebuilt top's global route (estimated parasitics) with the signed-off tile: hold at FF +29 to +78 ps on every interface but egress (-8.3 ps, 4 endpoints); row buses setup -348.9 ps at SS flat against -3.8 ps at the top; port skew across the levels 50.9 ps at SS with the scan ports left out (tile means -20.1 to +3.1 ps) (runs/17_top_clock_structure.rst)"
17-14,3fea5ee,xbar_top,cts,0.0,0.0,10.0,,,,"tree stage with the trunk on double spacing at minimum width and tile 4's tap in the region's group: 508 pads; taps 619.7 to 661.1 ps at SS and 395.0 to 429.7 ps at FF; mean latency 644.8 ps (clk) and 651.1 ps (cfg_clk) at SS; clock slew 54.2 ps at SS (runs/17_top_clock_structure.rst)"
17-15,3fea5ee,xbar_top,global_route,0.0,0.0,-4.5,0,,7779.5,"global route with the trunk on double spacing only, taps corrected and repaired: taps 601.9 to 681.8 ps at SS after the correction; hold +22.5 ps at SS; port registers within 42.4/30.8/27.2 ps of the mean at SS/TT/FF; cfg_clk 21.2 ps after clk at SS; clock slew 63.0 ps; 50360 cells (runs/17_top_clock_structure.rst)"
17-16,004a25c,xbar_top,global_route,-556.9,,-44.8,0,,,"scratch: trunk rule at five times the minimum width with double spacing: 450 pads; taps 554.1 to 579.6 ps at SS at the tree stage and 565.7 to 596.3 ps at SS, 338.9 to 376.2 ps at FF at global route after the correction; no overflow; setup before the repair -556.9 ps, cause not examined; repair and route not run (runs/17_top_clock_structure.rst)"
18-1,3fea5ee,xbar_top,route,,,,,52464,,"detailed route of run 17-15 (trunk on double spacing only): 10462 violations at 20% of the first pass and 52464 at 80%; stopped (runs/18_top_route.rst)"
18-2,3fea5ee,xbar_top,route,,,,,9495,,"scratch: run 17-15's global route with the trunk's rule taken off its 530 nets: 9495 violations at 20% of the first pass on 3 threads; stopped (runs/18_top_route.rst)"
18-3,3fea5ee,xbar_top,route,,,,,4765,,"scratch: run 17-15's global route before its repair session: 4765 violations at 20% of the first pass on 4 threads (the old tree's global route, scratch run 16-9: 4127); stopped (runs/18_top_route.rst)"
18-4,3fea5ee,xbar_top,global_route,,,,0,4707,,"scratch: run 17-15 after its repair with every net routed again globally in a session of its own: no overflow; 4707 violations at 20% of the first pass on 3 threads; stopped (runs/18_top_route.rst)"
18-5,2aa9815,xbar_top,global_route,-85.1,-1281.1,-24.9,0,,7779.5,"run 17-15's repaired database through the global-route stage's new full route (top_grt_route.tcl; same database as run 18-4): port registers within 51.3/43.5/39.3 ps of the mean at SS/TT/FF; cfg_clk 25.0 ps after clk at SS; clock slew 63.0 ps; 71 pins over the slew limit at SS; detailed route 31282 violations after the first pass (50 min on 12 threads), then 6380, 4858, 427 and 82 after five passes (about 3 h 55 min); the sixth pass unfinished at the session's end, no routed database (runs/18_top_route.rst)"
18-6,2aa9815,xbar_top,global_route,0.0,0.0,-0.8,0,4102,,"scratch, with the repair script of the next commit: run 17-15's balanced database through a repair session that routes every net first: setup 0.0 ps at SS and hold -0.8 ps at FF after the repair; port registers within 52.7/44.8/40.6 ps of the mean at SS/TT/FF; taps 595.3 to 684.0 ps at SS; 91 pins over the slew limit; 4102 violations at 20% of the first detailed pass on 3 threads; stopped (runs/18_top_route.rst)"
19-2,07dbf1e,xbar_tile,place,104.3,0.0,,,,4995.1,"tile built again from synthesis with the hold budgets (row buses +60 ps) and clk/rst_n/scan/tile_id/time_now placed at the west end of the south edge by the floorplan: 24024 cells placed; the pin script puts all 861 signal pins where the signed-off abstract has them; floorplan check passes (runs/19_tile_rebuild.rst)"
19-3,07dbf1e,xbar_tile,global_route,14.3,0.0,-4.0,0,,6279.0,"same build through the tree and global route: 29826 cells (30801 on the signed-off tile's base flow); hold +7.4/+3.1/-4.0 ps at SS/TT/FF; hold cells behind 6 of 720 row pins against 720; clock slew 89.5 ps at TT; detailed route running at the record's writing (runs/19_tile_rebuild.rst)"
19-1,50cf531,xbar_top,route,-42.1,-458.2,-9.1,,0,7805.1,"make xbar_top-route TOP_CORES=12 on run 18-6's global route (the repair on its own full route; script of e220438 but for comments): detailed route 29216 -> 5317 -> 3921 -> 183 -> 11 -> 7 -> 7 -> 0 in eight passes, 3 h 57 min on 12 threads; 50489 cells; extraction: hold +12.5/-0.8/-9.1 ps at SS/TT/FF in func, -1.6 ps at FF in shift; mean latency 603.7 ps (clk) and 633.0 ps (cfg_clk) at SS; clock slew 62.6 ps at SS (runs/19_top_route.rst)"
19-4,9171dd3,xbar_top,eco,0.0,0.0,-1.6,,0,,"post-route threshold-voltage repair (top_eco_vt.tcl, variant eco) on run 19-1: 8 cells slower for hold, 95 faster for setup; setup 0.0/+52.0/+131.1 ps and hold +13.6/+7.6/-1.6 ps at SS/TT/FF in func; shift hold -1.6 ps at FF; nothing placed or routed again (runs/19_top_route.rst)"
19-5,9171dd3,xbar_top,signoff,0.0,0.0,-1.6,0,0,,"whole signoff run on run 19-4 (variant eco), -j 10, about 66 min: SIGNOFF OPEN with 26 passed (DRC LVS IR 1.76% VSS/1.33% VDD equiv gatesim routing power levels, port skew); open slack (hold -1.6 ps at FF: 3 endpoints func, 4 shift), clocks (slew 60.9 ps at TT at 8 of 9549 pins), electrical (69/51/57 data pins over 0.32 ns at SS/TT/FF), record; top scan shift passes with 16 lockup latches; flat: port skew 60.6 ps SS / 42.4 ps FF, setup -295.0 ps SS (row buses), hold -10.2/-10.8 ps FF func/shift (eg_ready) (runs/19_top_route.rst)"
20-1,54e74d0,xbar_tile,route,-61.9,-2253.9,-3.2,0,0,6279.0,"make tile in the main build folder at 8 threads, the tile's flow of 0a11769 (hold budgets, pins at the floorplan): synthesis to global route as runs 19-2/19-3; detailed route 20866 -> ... -> 0 in fourteen passes, 1 h 37 min; extraction: 29826 cells, hold +0.5/-0.2/-3.2 ps at SS/TT/FF, clock slew 103.2 ps at TT (runs/20_top_crossings.rst)"
20-5,54e74d0,xbar_tile,eco,-127.1,-727.6,5.2,,0,6290.5,"first post-route stage on run 20-1: +13.3 ps at SS estimated before routing its 309 changed nets, -127.1 ps on the new extraction (egress entries); hold +9.9/+10.5/+5.2 ps; clock slew 102.2 ps at TT; later stages running at the record (runs/20_top_crossings.rst)"
20-2,54e74d0,xbar_top,global_route,0.0,0.0,-5.7,0,,8161.7,"scratch: run 19's global placement with top_crossings.tcl, the placement repair with set_max_transition 320 on the design, tree and global-route stages, on the signed-off tile's views: 0 nets across the tile row (20 on run 19's placement), setup -2.6 ps at placement as before, 1 pin over 320 ps at global route with the limit on every pin (run 18-6: 91 over the cells' limits), hold +13.2/-5.7 ps at SS/FF, 51593 cells (runs/20_top_crossings.rst)"
20-3,54e74d0,xbar_top,probe,,,,,,,"probe of run 19-4 (variant eco) with the flow's extraction: 76 pins over the cells' slew limits, 2354 with set_max_transition 320 on the design; row_side[64] at 1.74 ns at u_tile7 (one buffer driving seven tiles over 380 um) (runs/20_top_crossings.rst)"
20-4,54e74d0,xbar_top,eco,,,,,,,"scratch trial of top_eco_slew.tcl on run 19-4, tile pins left out for the trial: 10 clock pins over 58 ps moved to 2 sibling leaf buffers, 101 buffers on 34 slow nets, hold +2.0 ps at FF with 16 cells (estimates); incremental route stopped on DRT-1231 (no access point) twice; the third attempt, with the nets round both pins freed, passed them and was stopped in its first pass (30%, 4896 violations, 31 min on 6 threads); the stage is not in the flow (runs/20_top_crossings.rst)"
20-6,b7ad04f,xbar_tile,eco_vt,6.3,0.0,3.1,,0,,"threshold-voltage stage on run 20-5 after its fix (cells read into names before swapping; the stage crashed with Signal 11 in sta::Path::vertex before): 20 swaps, setup -127.1 -> +6.3 ps at SS, hold +10.6/+7.7/+3.1 ps at SS/TT/FF; the variant's gate on its own extraction read the same, 0 router markers, clock slew 102.2 ps at TT (runs/20_top_crossings.rst)"
20-7,b7ad04f,xbar_tile,eco_hold,6.3,0.0,6.0,,0,6293.6,"hold stage on run 20-6: 30 new or resized cells, 60 nets routed again (10, 4, 4, 0 violations); hold +17.3/+11.4/+6.0 ps at SS/TT/FF on its extraction (runs/20_top_crossings.rst)"
20-8,b7ad04f,xbar_tile,eco_slew,5.3,0.0,-3.0,,0,6301.0,"slew stage on run 20-7 (the tile's final variant): 5 clock pins over 60 ps and 66 data pins over 300 ps repaired with 45 new or resized cells, 62 nets routed again in nine passes; extraction: 29998 cells, SLVT 5.0%, setup +5.3/+140.4/+196.6 ps, hold +11.7/+11.1/-3.0 ps at SS/TT/FF (one scan link from g_input[1] to g_input[2], 51 ps of clock skew), clock slew 56.2 ps at TT (runs/20_top_crossings.rst)"
20-9,5aeaaf4,xbar_tile,signoff,5.3,0.0,-3.0,,0,6301.0,"whole signoff run on run 20-8 (-j 6, about 38 min): SIGNOFF FAIL, 25 passed; failed slack (hold -3.037 ps at FF in func and shift, one scan link g_input[1].pin_data[43] to g_input[2].pin_data[3]) and ir (VSS 0.413% against 0.4% at clkload19); electrical, clocks, DRC, LVS, equivalence, gate-level simulation pass; power 7.19 mW; runs/signoff.csv put back (runs/20_top_crossings.rst)"
20-10,5aeaaf4,xbar_top,cts,0.0,0.0,10.0,,,,"make xbar_top-global-route TOP_CORES=8 on the new tile's views (run 20-8), from the floorplan: crossing step moved 750 cells off the row and 22 round it, 60 + 3 nets round the row with corner buffers; placement 43375 cells, setup -0.4 ps at SS, hold -7.8 ps at FF, 0 nets across the row; tree 49792 cells, setup 0.0 ps, hold +10.1/+10.0 ps at SS/FF, mean latency 649.9 ps (clk) and 651.5 ps (cfg_clk) at SS, clock slew 66.6 ps at SS; global route running at the record (runs/20_top_crossings.rst)"
20-10,5aeaaf4,xbar_top,global_route,0.0,0.0,0.4,0,,,"same build, global route with the repair session on its own full route: no overflow, 51537 cells, 0 nets across the row, setup 0.0/0.0 ps and hold +21.3/+0.4 ps at SS/FF, 1 pin over 320 ps with the limit on every pin (place13454/A 422.4 ps), clock slew 73.5 ps at SS at a g_shaper[5] leaf, mean latency 645.2 ps (clk) and 662.4 ps (cfg_clk); 4536 s from the floorplan on 8 threads (runs/20_top_crossings.rst)"
21-1,5f89f33,xbar_tile,eco_rail,5.6,0.0,-9.8,,0,,"rail stage trial on run 20-8 in a copy of the build (flow/scripts/tile_eco_rail.tcl, then named tile_eco_final.tcl): 28 of 32 trunk buffers of the free-running trees moved 0.22 to 10.75 um onto M5 strap pairs, 45 cells displaced, 194 nets routed again in 20 passes (2 h 11 min); extraction hold +2.0/-4.9/-9.8 ps at SS/TT/FF, 106 endpoints under 3 ps at FF; its gate failed on hold (runs/21_tile_final.rst)"
21-2,5f89f33,xbar_tile,eco_final,4.0,0.0,2.6,,0,6318.0,"hold stage on run 21-1's extraction (flow/scripts/tile_eco_final.tcl): 163 new or resized cells, 326 nets routed again in 13 passes (1 h 43 min); 30165 cells, SLVT 5.0%, setup +4.0/+146.1/+202.2 ps, hold +7.1/+6.1/+2.6 ps, clock slew 56.5 ps at TT; gate with negative slack failing passed (runs/21_tile_final.rst)"
21-3,5f89f33,xbar_tile,signoff,4.0,0.0,1.9,,0,6318.0,"whole signoff run on run 21-2 (-j 6): SIGNOFF FAIL, 23 passed; IR 0.395% and hold +1.9 ps at FF now within their limits (their pending rows fail as unused), port skew 57.8 ps at SS against 55.6 (4 of 896 port registers) and 9 pins over 320 ps at SS behind the hold cells fail; power 7.27 mW; the stages stay out of make tile (runs/21_tile_final.rst)"
21-4,5f89f33,xbar_top,route,-22.5,,-9.9,0,0,,"make xbar_top-route TOP_CORES=10 from run 20-10's global route, on the tile of run 20-8, beside the tile's runs 21-1 to 21-3: 0 violations after ten passes (28486, 5197, 3700, 287, 51, 17, 10, 5, 5, 0), 6 h 16 min with extraction; on the extraction setup -22.5/0.0/0.0 ps and hold +1.9/+0.4/-9.9 ps at SS/TT/FF, 11 clock pins over 58 ps (far sinks of two g_shaper[5] leaf nets), 112 pins over 300 ps; the new slew stage then started on it by hand (make -o), not judged (runs/21_tile_final.rst)"
21-5,605a177,xbar_top,eco,,,,,,,"the top's slew stage on run 21-4 (make xbar_top-route TOP_CORES=10, variant eco_slew): 145 cells, 842 nets, DRT-1231 on the scan input of g_shaper[5].u_shaper.row_data[45] again, 36 nets round it freed; 11080 violations after the first pass, 5761 at 70% of the second; stopped after 2 h 56 min, the top to be built again on the new tile (runs/22_tile_close.rst)"
22-1,605a177,xbar_tile,signoff,5.1,0.0,2.4,,0,6318.5,"closing stage, first version, on run 21-2 in the copy (flow/scripts/tile_eco_close.tcl, variant eco_close): 9 threshold-voltage swaps (leaf 8 SL to L, leaf 51 L to R, slew drivers to faster flavours), place2585 and place3029 resized to BUFx24, 4 nets routed again in 8 passes; whole signoff run: SIGNOFF FAIL, 26 passed, failed electrical only (_25868_/B1 324 ps at SS, 331 ps at FF, loads of the resized buffer's net); port skew 52.4 ps, IR 0.395% VDD, setup +5.1 ps SS, hold +2.4 ps FF (runs/22_tile_close.rst)"
22-2,605a177,xbar_tile,eco_close,3.7,0.0,2.6,,0,6318.3,"closing stage with net splitting in place of resizing (variant eco_close2 in the copy): same 9 swaps, place2585 and place3029 split (9 of 18 and 3 of 7 loads to a copy), 6 nets routed in 7 passes (51 min on 4 threads); 30167 cells, SLVT 5.0%, clock slew 56.6 ps at TT (runs/22_tile_close.rst)"
22-3,605a177,xbar_tile,signoff,3.7,0.0,2.0,,0,6318.3,"whole signoff run on run 22-2 (-D variant=eco_close2 -j 4 --record): SIGNOFF PASS, 27 passed; IR 0.395% VDD, port skew 52.4 ps SS, clock slew 56.6 ps TT, worst data slew 304.9 ps SS, setup +3.7 ps SS, hold +5.8 ps FF (output hold +2.0 ps FF), power 7.27 mW; adopted into the main build folder as eco_close (runs/22_tile_close.rst)"
22-4,605a177,xbar_top,global_route,-1.7,-1.7,-13.9,0,,,"scratch copy of build/xbar_top, from the floorplan on the views of run 22-2 (make xbar_top-global-route TOP_CORES=8), tree stage with the far-sink step (16 leaf nets, sinks over 30 um from their buffer moved to siblings): tree gate setup 0.0 ps, hold +12.0/+9.9 ps at SS/FF, clock slew 43.4 ps at SS (run 20-10: 66.6), mean latency 623.4 ps; global route: 50566 cells, no net across the row, setup -1.7 ps SS, hold -13.9 ps FF (input ports into g_shaper[7] ingress registers clocked 74 ps after the reference), 12 pins over 320 ps, clock slew 50.4 ps at SS; not routed (runs/22_tile_close.rst)"
22-5,0210f7e,xbar_tile,signoff,3.7,0.0,2.0,,0,6318.3,"whole signoff run on the main build folder's eco_close (run 22-2's files adopted): SIGNOFF PASS, 27 passed, the same figures as run 22-3 (runs/22_tile_close.rst)"
22-6,8274029,xbar_top,cts,0.0,0.0,10.0,,,,"tree stage on run 22-4's placement with the far-sink step off (a copy of top_cts_post.tcl with a 100 mm reach bound over the script for that run, copy of the build folder): taps at SS 596.1 to 650.4 ps (with the step 596.0 to 654.1), clock slew 61.5 ps at SS (with the step 43.4), hold +11.9/+10.0 ps at SS/FF, mean latency 621.3 ps; the taps' spread does not come from the step (runs/22_tile_close.rst)"
23-1,5b696c0,xbar_tile,route,-61.9,,-3.2,0,0,,"make tile at 8 threads from an empty build folder (flow and RTL of 0210f7e's tile): synthesis to global route in 31 min, detailed route 0 violations after fourteen passes in 1 h 28 min; on the extraction setup -61.9 ps at SS, hold +0.5/-0.2/-3.2 ps at SS/TT/FF, the figures of run 20-1; the post-route stages running at the record's writing (runs/23_peak_power.rst)"
23-2,5b696c0,xbar_tile,signoff,,,,,,,"signoff --only power,ir -D variant=base on run 23-1 with power over the workload's full-load window (157,269 to 179,489 ns): power 13.116 mW (clock 5.31, sequential 4.59, combinational 3.22, leakage 0.08); IR 0.541% VDD, 0.469% VSS against 0.4% at clkbuf_leaf_43_clk_regs in the strip east of the last M5 strap pair, every other node under 0.37%; SIGNOFF FAIL on ir (runs/23_peak_power.rst)"
23-3,5b696c0,xbar_tile,eco_vt,6.3,0.0,3.1,,0,,"post-route and threshold-voltage stages of make tile on run 23-1 (8 threads): eco -127.1 ps setup at SS on its extraction (run 20-5's figure), eco_vt +6.3 ps setup at SS and +3.1 ps hold at FF (run 20-6's), done 1 h 24 min after the route stage; the hold stage 32 min later with run 20-7's hold (+17.3/+11.4/+6.0 ps), the slew stage 49 min after that with run 20-8's figures (+5.3 ps setup at SS, -3.0 ps hold at FF, clock slew 56.2 ps at TT); the rail, last and closing stages running at the record's writing (runs/23_peak_power.rst)"
23-4,5b696c0,xbar_top,cts,,,,,,,"scratch top on views written from run 23-1's route stage (not the signed-off tile) and the RTL of e43c7fc, through placement (43,371 cells, setup 0.0 ps at SS) and three trials of the tree stage's tap balance, none adopted: (a) the flow's two rounds with a flavour trim of the pads: taps 564.9 to 636.5 ps at SS, 361.4 to 416.4 ps at FF, hold +10.0 ps after repair; (b) up to five rounds towards the latest tap on per-tap steps: ran away to 511.4 to 801.6 ps at SS; (c) a fixed target with pads given back: 500.2 to 572.9 ps at SS, the north taps earliest with few pads; one pad swap to SL moved a tap -6.3 ps at SS, to R +1.3 ps (runs/23_peak_power.rst)"
23-5,7f6bc9d,xbar_top,global_route,0.0,0.0,-5.1,0,,,"scratch top of run 23-4 with the tree stage's new balance (target fixed at the latest tap before the first round, pads given back on overshoot, each tap on its own step, up to six rounds; the same steps in the global-route rebalance): taps at the tree stage 546.5 to 580.2 ps at SS and 347.4 to 381.6 ps at FF (old balance on the same views 564.9 to 636.5 and 361.4 to 416.4); at global route after three rounds 559.4 to 589.3 ps at SS; after repair setup 0.0 ps at SS, hold -5.1 ps at FF (4 endpoints, input ports into ingress registers), clock-pin slew 68.0 ps at SS, 50005 cells, no net across the row; adopted into the flow (runs/23_peak_power.rst)"
23-6,1a55c0d,xbar_tile,probe,,,,,,,"probe of the grid cure on copies of run 23-1's route stage: supply wiring rebuilt by pdngen from the flow's grid commands with one change, analyze_power_grid with run 23-2's instance powers and feed points (an estimate, not sign-off; signal wires left, conflicts not judged): control 3.79/3.28 mV VDD/VSS (sign-off's figures), pairs centred 2.68/2.71 mV with 22 M5 pin shapes under a strap, one extra pair at x 47.952/48.144 um in the gap between pins 2.55/2.59 mV (0.364%/0.370% against 0.4%) with no pin moved (runs/23_peak_power.rst)"
24-1,d579b81,xbar_tile,eco_grid,-2.2,-3.5,-3.2,,0,,"grid stage on run 23-3's slew stage (make tile-close, 8 threads): one more M5 strap pair at x 47.952 (VSS) and 48.144 um (VDD), 9,932 supply layer boxes added, none of the floorplan's grid lost, no pin within spacing; 170 signal nets (20 clock nets) within a layer's spacing of a new shape routed again, 3,752 violations after the first pass, 0 at the end; on its extraction setup -2.2 ps at SS (slew stage +5.3), hold +11.4/+10.9/-3.2 ps at SS/TT/FF, clock slew 55.6 ps at TT; the rail stage then stopped on the setup miss (runs/24_tile_grid.rst)"
24-2,d579b81,xbar_tile,eco_grid_vt,13.0,,-3.2,,,,"threshold-voltage pass (flow/scripts/tile_eco_vt.tcl, unchanged) on run 24-1's extraction: 6 cells to a faster flavour in two rounds, setup at SS -2.2 -> +13.0 ps, the same on the final report's extraction, hold at FF -3.2 ps as before, left to the rail and last stages (runs/24_tile_grid.rst)"
24-3,d579b81,xbar_top,probe,,,,,,,"the top's IR drop at the peak tried before routing, no figure: signoff --only power,ir on the scratch top's global-route database stopped (extraction found no routed net); OpenROAD's analyze_power_grid with hand-assigned instance powers read 0.38 V whatever the powers, dropped; scaling run 19-5's 1.76% by the tiles' window power alone gives 2.47% against 2.0%, an assumption (runs/24_top_scratch.rst)"
24-4,d579b81,xbar_top,route,,,,,,,"scratch top's detailed route on the RTL of e43c7fc and route-stage tile views, 6 threads beside the tile's chain: 17,207 violations at 90% of the first pass after 56 min, stopped (runs/24_top_scratch.rst)"
24-5,fe0b4bb,xbar_top,global_route,0.0,0.0,6.0,0,,,"scratch top from placement with the placement repair's cells joining the configuration region's group (123 cells): at global route after repair setup 0.0 ps at SS, hold +6.0 ps at FF (run 23-5: -5.1), 2 pins over 320 ps (run 23-5: 70, mostly u_cfg scan enables), clock-pin slew 66.0 ps at SS; the scratch copy's top_clock_balance.tcl was brought to the committed one in the same step (runs/24_top_scratch.rst)"
24-6,c1d3d2f,xbar_tile,eco_rail,,,,,,,"rail stage on run 24-2: 10 strap pairs, 28 trunk buffers moved, 194 nets routed again; one routing violation from the 20th pass to the 53rd, still running at the session's end, not located (runs/24_tile_grid.rst)"
25-1,4a6bddd,xbar_tile,eco_grid_vt,13.0,,-3.2,,0,,"make tile at 8 threads from an empty build folder on a new machine: every stage from synthesis to eco_grid_vt read its earlier run's figures (route -61.9 ps setup at SS and 0 violations after fourteen passes as run 23-1; eco_slew +5.3/-3.0 ps as run 20-8; eco_grid -2.2 ps and eco_grid_vt +13.0 ps at SS as runs 24-1 and 24-2) with the same stamp hashes; 3 h 34 min from the make's start to eco_grid_vt, detailed route 52 min (runs/25_tile_rebuild.rst)"
25-2,4a6bddd,xbar_tile,eco_rail,,,,,1,,"rail stage on run 25-1: 28 trunk buffers moved, 194 nets routed again; 9156 violations after the first pass, 1 after the 22nd, one M2 short between _05473_ and net2726 at (41.78, 106.79) after pass 24 and after each of the two rounds that routed those two nets again; the stage failed after 1 h 46 min; the rounds now free the nets with a pin near the violation too (1d3676d) (runs/25_tile_rebuild.rst)"
25-3,4a6bddd,xbar_top,route,,,,0,1,,"scratch top on views from run 25-1's route stage, 7 threads: floorplan to global route 45 min (setup 0.0 ps at SS and FF, hold +6.0 ps at FF after repair), detailed route 2 h 43 min, 27069 violations after the first pass, 1 from the ninth to the 64th: M3 spacing 16 nm below u_tile0's south edge on g_shaper[1].u_shaper.row_side[21]; timing of the routed database not read (runs/25_tile_rebuild.rst)"
25-4,4a6bddd,xbar_top,signoff,,,,,,,"signoff --only power,ir on run 25-3 (scratch configuration, tile power 13.12 mW given by power.macro_mw): power 180.21 mW over the full-load window; IR VSS 2.283% against 2% at (7.48, 55.62), VDD 1.50%; every node over 2% on the VSS rail at y 55.62 um over the west SRAMs, which the SRAM grid's 2 um halo left with one via stack per column; the next worst node 1.92% (runs/25_tile_rebuild.rst)"
25-5,4a6bddd,xbar_top,floorplan,,,,,,,"make ci-top-floorplan in the scratch copy with the SRAM grid's halo at 1.95 um south and north: the VSS rail at y 55.62 um holds 13 and 10 via stacks over the west and east SRAM columns (1 and 1 with 2 um); drop not measured (runs/25_tile_rebuild.rst)"
25-6,e4b3d0b,xbar_top,signoff,,,,,,,"probe: run 25-3's routed database with the supply wiring rebuilt by pdngen with the SRAM halo at 1.95 um south and north, signoff --only power,ir as run 25-4: IR VSS 1.915% (13.41 mV at (36.9, 33.5), south-west of u_tile0), VDD 1.50%, both within 2.0%; the rail at y 55.62 um 5.6 mV (16.0 before); signal wires not checked against the new vias (runs/25_tile_rebuild.rst)"
25-7,164ffe6,xbar_top,probe,,,,,,,"a hook that routes again the nets of a violation left after the top's detailed route (the named net and signal nets with a pin within 0.5 um), tried on run 25-3's database: 10 nets freed, the router stopped at 20% of its first pass on DRT-1231 (no access point) at g_shaper[4].u_shaper.cfg_rdata[6] SE, as on run 20-4; not put in the flow (runs/25_tile_rebuild.rst)"
26-1,1d3676d,xbar_tile,eco_rail,,,,,1,,"rail stage of 1d3676d on run 25-1 (make tile, 8 threads, 00:10 to 02:44): the M2 short between _05473_ and net2726 over pin A2 of _25719_ after pass 24 and after both rounds (27 nets within 0.5 um, 162 within 1.5 um); the stage failed; round 1 now moves the cells under a violation (05a14cc) (runs/26_tile_final.rst)"
26-2,4a6bddd,xbar_top,route,-72.0,-3119.7,1.4,,1,,"route gate on run 25-3's scratch top (route-stage tile views): setup -72.0 ps at SS (109 endpoints, 81 from u_cfg registers into the shapers), hold +6.4/+1.4 ps at SS/FF, clock-pin slew 85.7 ps at SS; worst path +5.3 ps on the global-route estimate, its data path 64.9 ps slower extracted; make write_net_rc: extracted wire capacitance of signal nets of 50 um or more 1.102 times the estimate, M6 x1.309, M7 x1.347; fit written by scripts/fit_layer_rc.py (runs/26_tile_final.rst)"
26-3,4a6bddd,xbar_top,eco_slew,,,,,1597,,"top_eco_slew.tcl on run 25-3's scratch top, 6 threads: 135 cells added, 768 nets routed again, 1,597 violations from the 56th pass to the 64th (810 shorts, in the south row-bus band), stage failed (runs/26_tile_final.rst)"
26-4,4a6bddd,xbar_top,global_route,0.0,0.0,4.1,0,,,"scratch: run 25-3's tree stage through global route again with the fitted layer capacitance (every signal net) and SETUP_SLACK_MARGIN 40: before repair -119.0 ps at SS; slew repair 1,444 buffers on 948 nets (834 on 616 in run 25-3), timing repair 78 resized and 4 buffers; after repair 14 endpoints under 40 ps at SS on the fitted values (scan lockup latches at 0.0), hold +27.3/+4.1 ps at SS/FF; 51,295 cells (runs/26_tile_final.rst)"
26-5,05a14cc,xbar_tile,probe,,,,,0,,"probe of the rail stage's new first round on a copy of run 26-1's failed database: _25719_ moved 5.56 um, 27 nets routed again, 3,153 violations after the first pass, 0 after the 16th, 53 min on 4 threads (runs/26_tile_final.rst)"
26-6,05a14cc,xbar_tile,eco_rail,,,,,2,,"make tile, rail stage with the cell move as round 1 in the route's own session: _25719_ moved 5.56 um, 27 nets routed again, the same short at the old pin's place after 24 passes; round 2 (159 nets) left it and one more (_05098_/_06715_); stage failed; the rounds now run in a session of their own (e699bbb) (runs/26_tile_final.rst)"
26-7,4a6bddd,xbar_top,route,0.0,0.0,-11.0,0,0,,"scratch: run 26-4's global route (fitted layer capacitance, 40 ps setup margin) through detailed route (2 h 07 min on 7 threads, 0 violations after nine passes) and extraction: setup met at SS (worst 0.0 ps, latches; run 26-2 -72.0), hold +2.2 ps at SS and -11.0 ps at FF (TNS -73.1, g_shaper[7] row registers into u_tile5, whose clock pin arrives 283.1 ps at SS against 263.7 on run 25-3), clock-pin slew 85.6 ps at SS, 2 pins over 320 ps (runs/26_tile_final.rst)"
26-8,e699bbb,xbar_tile,eco_close,7.5,0.0,3.6,,0,,"make tile: rail stage 1 short after 24 passes, cleared by the move script in its own session (_25719_ 5.56 um, 27 nets, 10 passes); last stage 131 hold cells, 262 nets; closing stage 12 threshold-voltage swaps, 2 nets split, port skew 51.1 ps at SS; flow's final report setup +7.5 ps at SS, hold +3.6 ps at FF, 0 violations (runs/26_tile_final.rst)"
26-9,e699bbb,xbar_tile,probe,,,,,,,"probe of flow/scripts/tile_eco_rail_move.tcl on a copy of run 26-6's failed database, 4 threads: _25589_ moved 1.35 um, the short at _25719_'s old pin had no mover; DRT-1231 (a flop's SE without access point) at 70% of the first pass, script failed (runs/26_tile_final.rst)"
27-1,e699bbb,xbar_tile,signoff,7.1,,6.0,,,6314.9,"signoff run on run 26-8's eco_close, 4 cores, 27 min: SIGNOFF FAIL (25 passed): electrical (eco_close_split_0/A 386.4 ps at SS against 320) and ir (drop 0.342%/0.349% against 0.4% passed; the stale pending row failed it); power 13.36 mW on the peak window; port skew 51.3 ps at SS (runs/27_tile_close.rst)"
27-2,e699bbb,xbar_tile,probe,,,,,,,"probe on run 26-8's extraction: the split copy's input 386.4 ps with its driver _23267_ OR3x4 on R, 362.0 ps on L, 348.5 ps on SL (runs/27_tile_close.rst)"
27-3,3b7f3a2,xbar_tile,eco_close,7.6,0.0,3.8,,0,,"make tile, closing stage with the copy behind the buffer, midway to its far loads: 4 nets routed again, 0 violations; the stage's in-session extraction read stale parasitics for the split nets (19 pins over 300 ps printed); on the final report's extraction the split nets' pins at most 155.5 ps at SS and no pin over the Liberty limit; views differ from run 26-8's by at most 2.15 ps (runs/27_tile_close.rst)"
27-4,10bf3ae,xbar_tile,eco_close,7.6,0.0,3.8,,0,,"make tile with the in-session extraction taken out of the closing stage: same swaps and splits, 0 violations, setup +7.6 ps at SS, hold +3.8 ps at FF (flow's report); views identical to run 27-3's (runs/27_tile_close.rst)"
27-5,38bc9ac,xbar_top,route,-14.4,,-10.7,0,0,,"make xbar_top-route on run 26-8's tile views, 10 threads: global route 0 overflow, setup 0.0 ps at SS, hold +5.6 ps at FF (fitted capacitance), 50,469 cells; detailed route 1 h 41 min, 0 violations after 8 passes; extracted setup -14.4 ps at SS, hold -10.7 ps at FF, 79 pins over 300 ps (runs/27_tile_close.rst)"
27-6,10bf3ae,xbar_tile,signoff,8.1,,3.5,,0,6314.9,"signoff run --record on run 27-4's eco_close, 4 cores: SIGNOFF PASS, 27 passed; IR 0.342%/0.349% on the peak window, power 13.36 mW, port skew 51.0 ps, data slew worst 0.310 ns, clock slew 55.5 ps (runs/27_tile_close.rst)"
27-7,38bc9ac,xbar_top,eco_slew,,,,,1326,,"top_eco_slew.tcl on run 27-5 with the 300 ps target: 79 pins buffered (nets of 52 to 109 loads shared out), 21 hold cells, 542 nets routed again, 1,326 violations after 64 passes in the row-bus bands, stage failed (runs/27_tile_close.rst)"
27-8,38bc9ac,xbar_top,signoff,-14.5,,-10.7,,,,"signoff --only power,ir,slack,electrical,clocks on run 27-5's route stage with the final tile views: IR 1.862% VDD/1.741% VSS on the peak window (pass), power 181.9 mW, clock slew 44.6 ps, port skew 35.1 ps (pass); setup -14.5 ps at SS (11 endpoints), hold -10.7 ps at FF (14), 1 data pin at 0.331 ns; ir_sum 0.937% at 1.25 x (runs/27_tile_close.rst)"
27-9,6a322ff,xbar_top,eco_slew,,,,,683,,"probe: top_eco_slew.tcl with the 315 ps target on run 27-5, 10 threads: 12 pins over 315 ps, net14004 shared to 8 buffers, 21 hold cells, 38 cells, 273 nets routed again; 3,235 violations after the first pass, 683 from the 5th to the 34th, stopped (runs/27_tile_close.rst)"
