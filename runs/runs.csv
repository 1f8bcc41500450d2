run,last_stage,wns_ps,tns_ps,cells,cell_area_um2,utilization,slvt_share,change
001,synthesis,-214,,22551,3681.2,,,first tile netlist; slack by the synthesis estimate with the clock tree counted at ports
002,synthesis,-59,,22535,3701.7,,,ports timed against the registers' clock; straps at 0 ps
003,global_place,-105.6,-6902.2,24351,4275.2,0.603,0.052,first layout: die 86.40 um; port buffers and placement repair took SLVT cells
004,detail_place,-37.3,-3907.7,24428,4282.7,0.604,0.070,SLVT barred until after placement; four chains of 1491 to 1492 flops
005,detail_place,-31.2,-1636.4,24396,4292.7,0.605,0.070,straps at 100 ps after the early sign-off refused 0 ps
006,detail_place,-31.2,-1636.4,24396,4292.7,0.605,0.070,synthesis at high effort: the medium build stands; no change
007,detail_place,-22.0,-701.1,24357,4289.8,0.605,0.073,high effort in the repair after placement
008,detail_place,-68.2,-5515.6,24377,4285.4,0.604,0.057,trial: placement density 0.62
009,detail_place,-32.5,-1225.5,24292,4282.4,0.604,0.066,trial: placement density 0.80; 0.70 stays
010,scan_stitch,-216.2,-12387.3,24522,4296.0,0.605,0,floorplan check fails on a DEF with one pin moved and passes once restored
011,synthesis,,,23127,3816.2,,,NUM_RESIDENTS 5 against 4 (22542 cells); five is nearest the planned 26000 within the latency bound
012,detail_place,-12.0,-672.9,25103,4441.4,0.595,0.096,NUM_RESIDENTS 5: die 88.56 um, 57.2% after the scan swap; four chains of 1545-1546 flops
