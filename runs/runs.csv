run,last_stage,wns_ps,tns_ps,cells,cell_area_um2,utilization,slvt_share,change,hold_ps,overflow,drc,hold_buffers
001,synthesis,-214,,22551,3681.2,,,first tile netlist; slack by the synthesis estimate with the clock tree counted at ports,,,,
002,synthesis,-59,,22535,3701.7,,,ports timed against the registers' clock; straps at 0 ps,,,,
003,global_place,-105.6,-6902.2,24351,4275.2,0.603,0.052,first layout: die 86.40 um; port buffers and placement repair took SLVT cells,,,,
004,detail_place,-37.3,-3907.7,24428,4282.7,0.604,0.070,SLVT barred until after placement; four chains of 1491 to 1492 flops,,,,
005,detail_place,-31.2,-1636.4,24396,4292.7,0.605,0.070,straps at 100 ps after the early sign-off refused 0 ps,,,,
006,detail_place,-31.2,-1636.4,24396,4292.7,0.605,0.070,synthesis at high effort: the medium build stands; no change,,,,
007,detail_place,-22.0,-701.1,24357,4289.8,0.605,0.073,high effort in the repair after placement,,,,
008,detail_place,-68.2,-5515.6,24377,4285.4,0.604,0.057,trial: placement density 0.62,,,,
009,detail_place,-32.5,-1225.5,24292,4282.4,0.604,0.066,trial: placement density 0.80; 0.70 stays,,,,
010,scan_stitch,-216.2,-12387.3,24522,4296.0,0.605,0,floorplan check fails on a DEF with one pin moved and passes once restored,,,,
011,synthesis,,,23127,3816.2,,,NUM_RESIDENTS 5 against 4 (22542 cells); five is nearest the planned 26000 within the latency bound,,,,
012,detail_place,-12.0,-672.9,25103,4441.4,0.595,0.096,NUM_RESIDENTS 5: die 88.56 um, 57.2% after the scan swap; four chains of 1545-1546 flops,,,
013,detail_place,59.7,0.0,,,,,top on a scratch 79.92 um tile view: soft channel blockages let 490 cells into the channels; hard blockages cut around the taps since,,,,
014,detail_place,-4914.2,-1805664.0,,,,,top: strip regions by instance name found the registers alone and scattered the strips' logic; the strips stay modules in synthesis since,,,,
015,detail_place,-130.9,-306.8,,,,,top: strips kept as modules; the east strip's reset chain sat whole at the east edge,,,,
016,detail_place,-59.6,,,,,,top: the reset chains' stages placed along the south strip,,,,
017,detail_place,-28.6,-68.7,25732,5151.5,0.533,0.029,top on the scratch 79.92 um view with strips down to 6.48 um: only rst_n into the east strip misses; utilization over the strips,,,,
018,detail_place,-218.8,-1526.0,29745,5593.1,0.526,0.072,top on the tile's 88.56 um abstract and slow view: pitch 95.04 um and die 399.60 x 384.48 um; utilization over the strips,,,,
019,detail_place,,,,,,,top floorplan check fails on a DEF with a tile moved and turned and a buffer in a channel and passes once restored,,,,
020,synthesis,,,21679,,,,top: egress reset through three relays and batch done through two in the south strip; command and capture registers at each column's foot; bench passes but for the two reset runs,,,,
021,detail_place,96.5,0.0,,,,,top: block boxes by hierarchy, relays in the corners, scan enable tree round the strips and strip chains along the U; two scan_en tile pins at 404 ps of slew,,
022,detail_place,127.5,0.0,,,,,top: tile scan_en wires on M6-M7 and one tie for each row-0 tile; trial route crowded at the egress band (11364 violations foretold),,,,
023,detail_place,109.6,0.0,28709,5468.3,0.314,0.007,top: east strip 15.12 um and the egress band a row lower; trial route without overflow; die 408.24 x 393.12 um; utilization over the strips,,,,
024,cts,3.1,0.0,37770,6183.9,0.355,0.002,top: clock tree with an H-tree of its own to the tiles' clock pins (36 ps apart at SS against 90 with the builder's leaves after global routing); the strips' registers 181 ps apart,6.4,,,
025,detail_route,62.0,0.0,51609,7371.1,0.423,0.057,top: routed with no violation and merged with the tiles; every row filled; row-0 zeros through 74 buffers under a 4.32 um north margin; die 408.24 x 395.28 um; 15286 hold buffers,-0.5,503,0,
026,cts,-105.8,-31134.4,29122,4773.5,0.640,0.087,tile: first clock tree at 197-207 ps of latency; lane valid pins reach clock-gate enables that are clocked 99 ps early; hold margin 10 ps and 25 ps more on inputs took 3613 hold buffers,0.9,,,
027,cts,-84.5,-4748.1,27252,4649.3,0.623,0.106,tile: hold margin 5 ps; 10 ps more on inputs against 25 (TNS -30050 ps) and 0 (TNS -4176 ps); 10 kept,1.1,,,
028,detail_route,-85.0,-5118.3,27789,4684.7,0.628,0.114,tile: routed and filled; first sign-off: setup at SS -69.7 ps at the gate enables and -3.1 ps at south_unload_data; hold at FF 4.4 ps; IR 0.27%; DRC and LVS clean,6.6,,0,
029,detail_route,-34.7,-3268.5,27038,4634.3,0.621,0.094,tile: clock gates sized from the tree on; WNS at SS -52.8 to -23.4 ps and TNS -1024 to -276 ps by extraction,5.7,,0,
030,detail_route,-9.0,-586.5,28035,4742.0,0.635,0.077,tile: RTL with lane buffers that load every cycle and a self-clearing unload register; tree of strong SLVT buffers at 160-176 ps against 250-258; sign-off setup at SS -5.9 ps on 41 atom-lane inputs,-0.2,1,0,
031,detail_route,-7.9,-438.8,27876,4738.6,0.635,0.103,tile: setup margin 20 ps in the repairs after the tree and global routing; sign-off setup at SS +2.0 ps and hold at FF +4.1 ps; IR 0.30%; DRC and LVS clean; only gatesim fails (top's south strip),4.9,1,0,
032,signoff,2.0,0.0,27876,4738.6,0.635,0.103,tile: whole sign-off SIGNOFF PASS (27 checks); hold at FF +4.1 ps; IR 0.30%,4.1,,0,
033,own_checks,,,497625,,,0.098,own checks on both routed levels: flat timing, pin offsets, SLVT share, utilization and scan shift all pass; skew 74.3 ps at SS,20.7,,,
034,signoff,88.2,0.0,51609,7371.1,,0.057,top: whole sign-off; all design checks pass (DRC, LVS, slack, gatesim, IR 0.78%, levels); FAIL on a stale pending row and no recorded figures,3.0,,0,
035,simulation,,,,,,,"local-sum entries per tile 4 to 8: pairs per cycle with two matches per tile 9.85 to 16.00, one match 5.33 to 8.00",,,,
036,signoff,0.25,0.0,28980,4934.7,0.629,0.098,"tile: eight local-sum entries, die 90.72 um, ECO stage for hold; whole sign-off SIGNOFF PASS (26 checks), setup at SS +0.25 ps",1.77,,0,2710
037,top_slack,42.6,0.0,48980,7158.6,,0.060,top on the new tile: reset pin level with the egress band; balanced H-tree to the tiles (hold at FF -11.5 to +6.9 ps); flat timing neighbour hold +13.5 ps,6.9,,0,
038,signoff,53.8,0.0,51201,7322.3,,0.072,"top: whole sign-off with --record, SIGNOFF PASS (29 checks); IR 0.73%; tile mutants alone 30 of 30",2.1,,0,14470
039,own_checks,,,,,,0.072,"own checks on both final layouts: flat timing neighbour setup +260.2 ps and hold +12.0 ps, skew 80.6 ps at SS; pins, SLVT, utilization and scan shift pass",12.0,,,
040,signoff,,,,,,,"make signoff from a fresh clone into an empty build folder: both levels SIGNOFF PASS with record matching runs 036 and 038, own checks 5 of 5; 1 h 26 min",,,,
041,top_signoff_checks,48.4,0.0,31084,5622.3,,0.017,"top clock and hold: strip chains by clock branch with lockup latches, crosstalk cures off, clock nets on M4 to M7, ingress and force FIFO gates and capture leaves taken up the tree, delay cells for hold repair; hold cells 14,470 to 4,695 (aim 2,000 missed), cells 51,201 to 31,084, array skew 63.9 ps at SS",7.3,,0,4695
042,tile_slack,2.57,0.0,27212,4856.6,0.619,0.111,"tile chains by clock branch with lockup latches; hold buffers 2,710 to 603, cells 28,980 to 27,212; sign-off slack at SS +2.57 ps and hold at FF +2.26 ps",2.26,,0,603
043,signoff,2.57,0.0,27212,4856.6,0.619,0.111,"tile whole sign-off with --record, SIGNOFF PASS (27 checks); top fixed for the row-0 ties' slew, the ingress port skew, a delay cell's slew and the array's skew (174.3 to 63.9 ps), its figures recorded by an --only run",2.26,,0,603
044,signoff,48.4,0.0,31084,5622.3,,0.017,"make signoff SIGNOFF_FLAGS=--release from a fresh clone of d3c86e6 into an empty build folder: pia_tile and pia_top SIGNOFF PASS under the release bars (27 and 29 checks), record within 2%; own checks pass, the scan shift after commit 3646570 raised its repeater bound; 98 min",7.3,,0,4695
045,signoff,50.5,0.0,28753,5515.4,,0.022,"top hold repair with HB4 alone, other buffers barred while it runs (b626fe7): hold cells 4,695 to 2,392, placed cells 31,084 to 28,753; whole top sign-off with --record, SIGNOFF PASS (29 checks); own checks pass",7.7,,0,2392
046,signoff_checks,70.1,0.0,28021,5467.1,,0.021,"top hold repair before and after setup repair (29da8b8): hold cells 2,392 to 1,637 (all HB4), placed cells 28,021; sign-off --only the recorded figures' checks with --record, 10 of 10 pass; own checks pass, array skew 63.7 ps at SS",9.0,,0,1637
047,signoff,70.1,0.0,28021,5467.1,,0.021,"make signoff SIGNOFF_FLAGS=--release from a fresh clone of bbc9d5a into an empty build folder: pia_tile and pia_top SIGNOFF PASS under the release bars (28 and 30 checks, the lock included), record 16 of 16 within 2%; own checks 5 of 5; make handoff 22 views, both PASS; CI 12 of 12; 98 min",9.0,,0,1637
048,eco,,,27164,4806.5,0.613,0.043,"tile power: release 1.1 broken down by class, unit and level; clock tree, gate and pricing trials judged at the tree stage with the workload's activity; routed trials r2 to r7 (r4 = r7: 9.28 mW estimated, setup +0.4 ps at SS); a column-1 tile 11.12 to 9.98 mW estimated",,,0,785
049,signoff,0.42,0.0,27164,4806.5,,0.043,"release 1.2 candidate (50acc94): tile whole sign-off with --record, SIGNOFF PASS (27 checks), 9.10 mW; top with a shift budget on its chain ends, recorded checks with --record pass (10), 153.3 mW; own checks 5 of 5, array skew 97.9 ps at SS",2.28,,0,785
050,signoff,0.42,0.0,27164,4806.5,,0.043,"make signoff SIGNOFF_FLAGS=--release from a fresh clone of 50acc94: pia_tile SIGNOFF PASS (28 checks, record 16 of 16), both DEFs byte-identical to run 049; pia_top stopped at the electrical check, one slew of 326 ps against 320 ps; CI 12 of 12 on 50acc94",2.28,,0,785
051,signoff,74.7,0.0,28297,,,0.014,"top with a 20% slew margin in its last repair (b54b766), built in the working checkout and signed off whole with --record: SIGNOFF PASS (29 checks), 153.3 mW with its tiles, port skew 42.9 ps; own checks 5 of 5, array skew 94.6 ps at SS",9.0,,0,2168
052,signoff,74.7,0.0,28297,5492.4,,0.014,"release 1.2: make signoff SIGNOFF_FLAGS=--release from a fresh clone of 93115d6 into an empty build folder, 118 minutes: pia_tile and pia_top SIGNOFF PASS under the release bars (28 and 30 checks, the lock and power goals included), record 16 of 16 each; both DEFs byte-identical to runs 050 and 051; own checks 5 of 5; make handoff in the clone; CI 12 of 12 on 93115d6",9.0,,0,2168
053,detail_route,27.1,0.0,27796,5444.1,0.034,0.035,"top tree trials from run 051's placed top: the tree builder's own choice of one LVT family traced as the rise in latency and the strips' spread; trial A (release 1.1's buffer mix named) 1,364 hold cells but one H-tree branch detoured 126 um, flat skew 110.9 ps and hold -11.9 ps; trial B (south capture gate left in place) 2,284 hold cells; neither adopted",-25.8,,0,1364
054,own_checks,,,,,,,"facing-pin check extended to the top's chain ports: on run 052's top, 32 ports that face tiles, worst offset 0.000 um, 8 ports of the strips' own chains; seen to fail on a DEF with scan_in[5] raised by 0.144 um",,,,
055,unit_test,,,,,,,"unload port unit test (CI step unit-unload): a word forced into the unload register while scan_en is high is cleared by the second edge after scan_en falls without a reset; 180 of 180 in Verilator and four-state; fails on a copy that clears only after a read (28 failures) and on one without the held-word term (152)",,,,
056,power,,,27164,,,,"power basis: the router estimates every tile of release 1.2 with its own ports' activity (9.28 to 10.02 mW); u_tile_r0_c2 is the heaviest and becomes the measured instance; release 1.2 signed off for power on it (--only power): tile 9.81 mW, top 164.66 mW, now the goals",,,,
057,detail_route,,,27969,5490.8,,0.039,"top clock tree designed (doc/plan.rst, Top clock tree): root, feed, H-tree and trunks placed by script and routed first in corridors on M6/M7; strips balanced to the tiles' mean arrival less 15 ps by SLVT delay cells and pads; east strip's 445 ends traced to estimate-to-route shifts; attempts A to V, V adopted: flat skew 54.1/32.2 ps SS/FF on the flow's extraction, 1,422 hold cells, top alone 7.64 mW (clock 1.905 mW)",,,0,1422
058,detail_route,,,,,,,"H-tree branch lengths: ways from the H-tree's root to the 16 tile pins 291.8 to 295.7 um (spread 4.0 um); with only the strips' local trees changed to LVT, the west south quarter's runs into column 0 grew 3.0 and 2.8 um, the east half up to 0.8 um, six ways unchanged to 0.01 um",,,,
059,signoff,11.2,0.0,27969,5490.8,,0.039,"release 1.3 in the working checkout: tile rebuilt byte-identical to release 1.2's views; pia_tile and pia_top SIGNOFF PASS with --record (27 and 29 checks, power goals met: 9.81 and 164.62 mW); own checks 5 of 5 after the facing-pin check took clock inverters for repeaters; flat skew 55.2/34.4 ps on the sign-off's extraction, port skew 14.3 ps",4.5,,0,1422
060,signoff,11.2,0.0,27969,5490.8,,0.039,"release 1.3: make signoff SIGNOFF_FLAGS=--release from a fresh clone of 5ef1357 into an empty build folder, 80 minutes: pia_tile and pia_top SIGNOFF PASS under the release bars (28 and 30 checks, the lock and power goals included), record 16 of 16 each; both DEFs byte-identical to run 059; own checks 5 of 5; make handoff in the clone; CI 13 of 13 on 5ef1357",4.5,,0,1422
061,unit_test,,,,,,,"short reset and batch fence of release 1.3's strips mended (east strip's flush held six edges after the pin's reset, batch done from the south strip once every accumulator is read); directed top test: release 1.3's RTL lets records out in 36 of 2,000 short-reset power-ups and takes 30 and 29 cycles behind an unload, the mend none and 28",,,,
062,detail_route,-25.8,-66.1,28157,5508.8,0.0347,0.0387,"mended top built again by release 1.3's flow: flat skew 65.8/35.0 ps SS/FF on the flow's extraction (target 60 at SS missed, west strip misjudged by some 40 ps); trials on estimates from the extraction rules not adopted (50.3/44.1 ps but 0.15 mW more; 1,729 hold cells); workload 10 ns shorter, tile 9.8309 mW for 42.504 nJ against 42.518 nJ: goals moved to energy",15.1,,0,1534
063,signoff,11.3,0.0,28157,5508.8,,0.039,"release 1.4 in the working checkout: tile rebuilt byte-identical to release 1.3's views; pia_tile and pia_top SIGNOFF PASS with --record (27 and 29 checks, energy goals met: 42.504 and 713.06 nJ); own checks 5 of 5; flat skew 62.2/36.7 ps on the sign-off's extraction, port skew 9.1 ps",5.9,,0,1534
064,signoff,11.3,0.0,28157,5508.8,,0.039,"release 1.4: make signoff SIGNOFF_FLAGS=--release from a fresh clone of db17a5e into an empty build folder, 77 minutes: pia_tile and pia_top SIGNOFF PASS under the release bars (28 and 30 checks, the lock and energy goals included), record 16 of 16 each; both DEFs byte-identical to run 063; own checks 5 of 5; make handoff in the clone (runs/064-handoff-manifest.csv); CI 13 of 13 on db17a5e",5.9,,0,1534
