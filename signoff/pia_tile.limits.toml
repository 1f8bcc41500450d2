kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000-cell tile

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% rail budget

# Outline fixed at RTL freeze: a 90.72 um square tile, 58% utilization after the scan swap
[[goal]]
figure = "die_area_um2"
max = 8230.2
