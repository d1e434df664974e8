run,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
01,2b9bd1b,xbar_tile,synth,,,,,,2949.2,QUEUE_DEPTH 2 trial synthesis: 16830 cells (runs/qd_choice.rst)
02,2b9bd1b,xbar_tile,synth,,,,,,4058.7,QUEUE_DEPTH 3 scratch synthesis: 22558 cells (runs/qd_choice.rst)
03,1ad163c,xbar_tile,place,151.5,0.0,,,,4791.2,SS with placement parasitics and ideal clocks; die 49.302 x 183.060 um; utilization 54.9%; SLVT 13.8% of cells
04,f49cb75,xbar_top,place,2.5,0.0,,,,6256.0,SS placement parasitics; die 477.522 x 247.320 um; 40744 cells; SLVT 6.0%; region for cfg/reset/time-base registers (runs/04_top_place.rst)
05,269b6cb,xbar_top,place,140.4,0.0,,,,,SS placement parasitics after registering the die-wide paths; 39095 cells at synthesis; same floorplan and region (runs/04_top_place.rst)
