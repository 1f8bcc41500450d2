include = "signoff/pia_tile.limits.toml"
design = "designs/pia_tile.json"

[files]
synth = "build/pia_tile/synth/pia_tile.v"
def = "build/pia_tile/11_eco.def"
gds = "build/pia_tile/pia_tile.gds"

# No release spends more energy on the workload in the measured tile than release 1.2 did on the same basis (run
# 056): 9.8116 mW over the workload's 4,333.5 ns. The goal is on energy since the batch fence opens earlier (run
# 062), so the same workload now ends in 4,323.5 ns and draws more power for less energy.
[[goal]]
figure = "workload_energy_nj"
max = 42.518

# The tile of column 0 ignores its west force lane (the implementation plan, "Lanes and credits"): two copies, one
# with the lane held low, must agree at every output in every cycle.
[[extra_bench]]
top = "pia_tile_col0_tb"
files = ["tb/pia_tile_col0_tb.sv"]
plusargs = ["+row=0 +seed=1", "+row=1 +seed=2", "+row=2 +seed=3", "+row=3 +seed=4"]

[[mode]]
name = "func"
sdc = ["constraints/pia_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pia_tile.sdc"]

# PORT BUDGETS
# Tile-to-tile links keep about 150 ps inside each tile; the column bus keeps
# 120 ps for its feedthrough; the straps are static.
[[timing.port]]
name = "north_unload_data*"
modes = ["func"]
input_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch toward the next tile"

[[allow]]
what = "unread_input"
names = ["west_force_data[96]", "west_force_data[97]", "west_force_data[98]", "west_force_data[99]", "west_force_data[100]", "west_force_data[101]", "west_force_data[102]", "west_force_data[103]", "west_force_data[104]", "west_force_data[105]", "west_force_data[106]", "west_force_data[107]", "west_force_data[108]", "west_force_data[109]", "west_force_data[110]", "west_force_data[111]", "west_force_data[112]"]
reason = "the tag and batch-end bits of the force lane from the west are only compared with the tile's own result list by an assertion, so synthesis keeps no register for them"
