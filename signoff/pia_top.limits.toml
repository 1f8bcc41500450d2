kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000-cell top, tiles excluded

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0              # the top grid's share of the 3% rail budget

[[goal]]
figure = "bench_pairs_per_cycle"
min = 15.9

[[goal]]
figure = "bench_latency_cycles"
max = 28

# Outline fixed at RTL freeze: tiles at a 95.04 um pitch with the west, east and south strips
[[goal]]
figure = "die_area_um2"
max = 163110
