name,figure,value
pia_tile,bench_latency_cycles,28
pia_tile,bench_pairs_per_cycle,16
pia_tile,cell_area_um2,4934.75
pia_tile,core_area_um2,7842.87
pia_tile,die_area_um2,8230.12
pia_tile,excepted_endpoints,0
pia_tile,exceptions,1
pia_tile,hold_slack_ns,0.001773
pia_tile,period_ns,1
pia_tile,power_mw,10.3367
pia_tile,setup_slack_ns,0.000252
pia_tile,synth_cells,24290
pia_tile,timed_endpoints,27196
pia_tile,wire_length_um,146839
