run,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
01,2b9bd1b,xbar_tile,synth,,,,,,2949.2,QUEUE_DEPTH 2 trial synthesis: 16830 cells (runs/qd_choice.rst)
02,2b9bd1b,xbar_tile,synth,,,,,,4058.7,QUEUE_DEPTH 3 scratch synthesis: 22558 cells (runs/qd_choice.rst)
03,1ad163c,xbar_tile,place,151.5,0.0,,,,4791.2,SS with placement parasitics and ideal clocks; die 49.302 x 183.060 um; utilization 54.9%; SLVT 13.8% of cells
