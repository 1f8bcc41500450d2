name,figure,value
pia_tile,bench_latency_cycles,28
pia_tile,bench_pairs_per_cycle,16
pia_tile,cell_area_um2,4806.46
pia_tile,core_area_um2,7842.87
pia_tile,die_area_um2,8230.12
pia_tile,excepted_endpoints,0
pia_tile,exceptions,1
pia_tile,hold_slack_ns,0.002282
pia_tile,period_ns,1
pia_tile,power_mw,9.83089
pia_tile,setup_slack_ns,0.00042
pia_tile,synth_cells,24091
pia_tile,timed_endpoints,27224
pia_tile,wire_length_um,156051
pia_top,bench_latency_cycles,28
pia_top,bench_pairs_per_cycle,16
pia_top,cell_area_um2,5508.85
pia_top,core_area_um2,158761
pia_top,die_area_um2,163109
pia_top,excepted_endpoints,20
pia_top,exceptions,3
pia_top,hold_slack_ns,0.005889
pia_top,period_ns,1
pia_top,power_mw,164.925
pia_top,setup_slack_ns,0.011321
pia_top,synth_cells,21350
pia_top,timed_endpoints,47378
pia_top,wire_length_um,452495
