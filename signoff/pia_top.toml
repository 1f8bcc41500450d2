include = "signoff/pia_top.limits.toml"
design = "design.json"

[files]
synth = "build/pia_top/synth/pia_top.v"
def = "build/pia_top/10_detail_route.def"
gds = "build/pia_top/pia_top.gds"

# No release spends more energy on the workload in the array with its sixteen tiles than release 1.2 did on the
# same basis (run 056): 164.66 mW over the workload's 4,333.5 ns. The goal is on energy since the batch fence opens
# earlier (run 062), so the same workload now ends in 4,323.5 ns and draws more power for less energy.
[[goal]]
figure = "workload_energy_nj"
max = 713.55

[[mode]]
name = "func"
sdc = ["constraints/pia_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pia_top.sdc"]

[[macro]]
name = "pia_tile"
lef = "build/pia_tile/pia_tile.lef"
gds = "build/pia_tile/pia_tile.gds"
lib = { slow = "build/pia_tile/pia_tile_SS.lib", typical = "build/pia_tile/pia_tile_TT.lib", fast = "build/pia_tile/pia_tile_FF.lib" }

# The bumps over the top's M9 mesh, one feed point on each strap under a bump, as the power grid step writes them
[power]
sources.VDD = [["M9", 16.740, 21.600], ["M9", 22.140, 21.600], ["M9", 27.540, 21.600], ["M9", 16.740, 64.800], ["M9", 22.140, 64.800], ["M9", 27.540, 64.800], ["M9", 16.740, 108.000], ["M9", 22.140, 108.000], ["M9", 27.540, 108.000], ["M9", 16.740, 151.200], ["M9", 22.140, 151.200], ["M9", 27.540, 151.200], ["M9", 16.740, 194.400], ["M9", 22.140, 194.400], ["M9", 27.540, 194.400], ["M9", 16.740, 237.600], ["M9", 22.140, 237.600], ["M9", 27.540, 237.600], ["M9", 16.740, 280.800], ["M9", 22.140, 280.800], ["M9", 27.540, 280.800], ["M9", 16.740, 324.000], ["M9", 22.140, 324.000], ["M9", 27.540, 324.000], ["M9", 16.740, 367.200], ["M9", 22.140, 367.200], ["M9", 27.540, 367.200], ["M9", 59.940, 21.600], ["M9", 65.340, 21.600], ["M9", 70.740, 21.600], ["M9", 59.940, 64.800], ["M9", 65.340, 64.800], ["M9", 70.740, 64.800], ["M9", 59.940, 108.000], ["M9", 65.340, 108.000], ["M9", 70.740, 108.000], ["M9", 59.940, 151.200], ["M9", 65.340, 151.200], ["M9", 70.740, 151.200], ["M9", 59.940, 194.400], ["M9", 65.340, 194.400], ["M9", 70.740, 194.400], ["M9", 59.940, 237.600], ["M9", 65.340, 237.600], ["M9", 70.740, 237.600], ["M9", 59.940, 280.800], ["M9", 65.340, 280.800], ["M9", 70.740, 280.800], ["M9", 59.940, 324.000], ["M9", 65.340, 324.000], ["M9", 70.740, 324.000], ["M9", 59.940, 367.200], ["M9", 65.340, 367.200], ["M9", 70.740, 367.200], ["M9", 103.140, 21.600], ["M9", 108.540, 21.600], ["M9", 113.940, 21.600], ["M9", 103.140, 64.800], ["M9", 108.540, 64.800], ["M9", 113.940, 64.800], ["M9", 103.140, 108.000], ["M9", 108.540, 108.000], ["M9", 113.940, 108.000], ["M9", 103.140, 151.200], ["M9", 108.540, 151.200], ["M9", 113.940, 151.200], ["M9", 103.140, 194.400], ["M9", 108.540, 194.400], ["M9", 113.940, 194.400], ["M9", 103.140, 237.600], ["M9", 108.540, 237.600], ["M9", 113.940, 237.600], ["M9", 103.140, 280.800], ["M9", 108.540, 280.800], ["M9", 113.940, 280.800], ["M9", 103.140, 324.000], ["M9", 108.540, 324.000], ["M9", 113.940, 324.000], ["M9", 103.140, 367.200], ["M9", 108.540, 367.200], ["M9", 113.940, 367.200], ["M9", 146.340, 21.600], ["M9", 151.740, 21.600], ["M9", 157.140, 21.600], ["M9", 146.340, 64.800], ["M9", 151.740, 64.800], ["M9", 157.140, 64.800], ["M9", 146.340, 108.000], ["M9", 151.740, 108.000], ["M9", 157.140, 108.000], ["M9", 146.340, 151.200], ["M9", 151.740, 151.200], ["M9", 157.140, 151.200], ["M9", 146.340, 194.400], ["M9", 151.740, 194.400], ["M9", 157.140, 194.400], ["M9", 146.340, 237.600], ["M9", 151.740, 237.600], ["M9", 157.140, 237.600], ["M9", 146.340, 280.800], ["M9", 151.740, 280.800], ["M9", 157.140, 280.800], ["M9", 146.340, 324.000], ["M9", 151.740, 324.000], ["M9", 157.140, 324.000], ["M9", 146.340, 367.200], ["M9", 151.740, 367.200], ["M9", 157.140, 367.200], ["M9", 189.540, 21.600], ["M9", 194.940, 21.600], ["M9", 200.340, 21.600], ["M9", 189.540, 64.800], ["M9", 194.940, 64.800], ["M9", 200.340, 64.800], ["M9", 189.540, 108.000], ["M9", 194.940, 108.000], ["M9", 200.340, 108.000], ["M9", 189.540, 151.200], ["M9", 194.940, 151.200], ["M9", 200.340, 151.200], ["M9", 189.540, 194.400], ["M9", 194.940, 194.400], ["M9", 200.340, 194.400], ["M9", 189.540, 237.600], ["M9", 194.940, 237.600], ["M9", 200.340, 237.600], ["M9", 189.540, 280.800], ["M9", 194.940, 280.800], ["M9", 200.340, 280.800], ["M9", 189.540, 324.000], ["M9", 194.940, 324.000], ["M9", 200.340, 324.000], ["M9", 189.540, 367.200], ["M9", 194.940, 367.200], ["M9", 200.340, 367.200], ["M9", 232.740, 21.600], ["M9", 238.140, 21.600], ["M9", 243.540, 21.600], ["M9", 232.740, 64.800], ["M9", 238.140, 64.800], ["M9", 243.540, 64.800], ["M9", 232.740, 108.000], ["M9", 238.140, 108.000], ["M9", 243.540, 108.000], ["M9", 232.740, 151.200], ["M9", 238.140, 151.200], ["M9", 243.540, 151.200], ["M9", 232.740, 194.400], ["M9", 238.140, 194.400], ["M9", 243.540, 194.400], ["M9", 232.740, 237.600], ["M9", 238.140, 237.600], ["M9", 243.540, 237.600], ["M9", 232.740, 280.800], ["M9", 238.140, 280.800], ["M9", 243.540, 280.800], ["M9", 232.740, 324.000], ["M9", 238.140, 324.000], ["M9", 243.540, 324.000], ["M9", 232.740, 367.200], ["M9", 238.140, 367.200], ["M9", 243.540, 367.200], ["M9", 275.940, 21.600], ["M9", 281.340, 21.600], ["M9", 286.740, 21.600], ["M9", 275.940, 64.800], ["M9", 281.340, 64.800], ["M9", 286.740, 64.800], ["M9", 275.940, 108.000], ["M9", 281.340, 108.000], ["M9", 286.740, 108.000], ["M9", 275.940, 151.200], ["M9", 281.340, 151.200], ["M9", 286.740, 151.200], ["M9", 275.940, 194.400], ["M9", 281.340, 194.400], ["M9", 286.740, 194.400], ["M9", 275.940, 237.600], ["M9", 281.340, 237.600], ["M9", 286.740, 237.600], ["M9", 275.940, 280.800], ["M9", 281.340, 280.800], ["M9", 286.740, 280.800], ["M9", 275.940, 324.000], ["M9", 281.340, 324.000], ["M9", 286.740, 324.000], ["M9", 275.940, 367.200], ["M9", 281.340, 367.200], ["M9", 286.740, 367.200], ["M9", 319.140, 21.600], ["M9", 324.540, 21.600], ["M9", 329.940, 21.600], ["M9", 319.140, 64.800], ["M9", 324.540, 64.800], ["M9", 329.940, 64.800], ["M9", 319.140, 108.000], ["M9", 324.540, 108.000], ["M9", 329.940, 108.000], ["M9", 319.140, 151.200], ["M9", 324.540, 151.200], ["M9", 329.940, 151.200], ["M9", 319.140, 194.400], ["M9", 324.540, 194.400], ["M9", 329.940, 194.400], ["M9", 319.140, 237.600], ["M9", 324.540, 237.600], ["M9", 329.940, 237.600], ["M9", 319.140, 280.800], ["M9", 324.540, 280.800], ["M9", 329.940, 280.800], ["M9", 319.140, 324.000], ["M9", 324.540, 324.000], ["M9", 329.940, 324.000], ["M9", 319.140, 367.200], ["M9", 324.540, 367.200], ["M9", 329.940, 367.200], ["M9", 362.340, 21.600], ["M9", 367.740, 21.600], ["M9", 373.140, 21.600], ["M9", 362.340, 64.800], ["M9", 367.740, 64.800], ["M9", 373.140, 64.800], ["M9", 362.340, 108.000], ["M9", 367.740, 108.000], ["M9", 373.140, 108.000], ["M9", 362.340, 151.200], ["M9", 367.740, 151.200], ["M9", 373.140, 151.200], ["M9", 362.340, 194.400], ["M9", 367.740, 194.400], ["M9", 373.140, 194.400], ["M9", 362.340, 237.600], ["M9", 367.740, 237.600], ["M9", 373.140, 237.600], ["M9", 362.340, 280.800], ["M9", 367.740, 280.800], ["M9", 373.140, 280.800], ["M9", 362.340, 324.000], ["M9", 367.740, 324.000], ["M9", 373.140, 324.000], ["M9", 362.340, 367.200], ["M9", 367.740, 367.200], ["M9", 373.140, 367.200]]
sources.VSS = [["M9", 35.640, 43.200], ["M9", 41.040, 43.200], ["M9", 46.440, 43.200], ["M9", 35.640, 86.400], ["M9", 41.040, 86.400], ["M9", 46.440, 86.400], ["M9", 35.640, 129.600], ["M9", 41.040, 129.600], ["M9", 46.440, 129.600], ["M9", 35.640, 172.800], ["M9", 41.040, 172.800], ["M9", 46.440, 172.800], ["M9", 35.640, 216.000], ["M9", 41.040, 216.000], ["M9", 46.440, 216.000], ["M9", 35.640, 259.200], ["M9", 41.040, 259.200], ["M9", 46.440, 259.200], ["M9", 35.640, 302.400], ["M9", 41.040, 302.400], ["M9", 46.440, 302.400], ["M9", 35.640, 345.600], ["M9", 41.040, 345.600], ["M9", 46.440, 345.600], ["M9", 78.840, 43.200], ["M9", 84.240, 43.200], ["M9", 89.640, 43.200], ["M9", 78.840, 86.400], ["M9", 84.240, 86.400], ["M9", 89.640, 86.400], ["M9", 78.840, 129.600], ["M9", 84.240, 129.600], ["M9", 89.640, 129.600], ["M9", 78.840, 172.800], ["M9", 84.240, 172.800], ["M9", 89.640, 172.800], ["M9", 78.840, 216.000], ["M9", 84.240, 216.000], ["M9", 89.640, 216.000], ["M9", 78.840, 259.200], ["M9", 84.240, 259.200], ["M9", 89.640, 259.200], ["M9", 78.840, 302.400], ["M9", 84.240, 302.400], ["M9", 89.640, 302.400], ["M9", 78.840, 345.600], ["M9", 84.240, 345.600], ["M9", 89.640, 345.600], ["M9", 122.040, 43.200], ["M9", 127.440, 43.200], ["M9", 132.840, 43.200], ["M9", 122.040, 86.400], ["M9", 127.440, 86.400], ["M9", 132.840, 86.400], ["M9", 122.040, 129.600], ["M9", 127.440, 129.600], ["M9", 132.840, 129.600], ["M9", 122.040, 172.800], ["M9", 127.440, 172.800], ["M9", 132.840, 172.800], ["M9", 122.040, 216.000], ["M9", 127.440, 216.000], ["M9", 132.840, 216.000], ["M9", 122.040, 259.200], ["M9", 127.440, 259.200], ["M9", 132.840, 259.200], ["M9", 122.040, 302.400], ["M9", 127.440, 302.400], ["M9", 132.840, 302.400], ["M9", 122.040, 345.600], ["M9", 127.440, 345.600], ["M9", 132.840, 345.600], ["M9", 165.240, 43.200], ["M9", 170.640, 43.200], ["M9", 176.040, 43.200], ["M9", 165.240, 86.400], ["M9", 170.640, 86.400], ["M9", 176.040, 86.400], ["M9", 165.240, 129.600], ["M9", 170.640, 129.600], ["M9", 176.040, 129.600], ["M9", 165.240, 172.800], ["M9", 170.640, 172.800], ["M9", 176.040, 172.800], ["M9", 165.240, 216.000], ["M9", 170.640, 216.000], ["M9", 176.040, 216.000], ["M9", 165.240, 259.200], ["M9", 170.640, 259.200], ["M9", 176.040, 259.200], ["M9", 165.240, 302.400], ["M9", 170.640, 302.400], ["M9", 176.040, 302.400], ["M9", 165.240, 345.600], ["M9", 170.640, 345.600], ["M9", 176.040, 345.600], ["M9", 208.440, 43.200], ["M9", 213.840, 43.200], ["M9", 219.240, 43.200], ["M9", 208.440, 86.400], ["M9", 213.840, 86.400], ["M9", 219.240, 86.400], ["M9", 208.440, 129.600], ["M9", 213.840, 129.600], ["M9", 219.240, 129.600], ["M9", 208.440, 172.800], ["M9", 213.840, 172.800], ["M9", 219.240, 172.800], ["M9", 208.440, 216.000], ["M9", 213.840, 216.000], ["M9", 219.240, 216.000], ["M9", 208.440, 259.200], ["M9", 213.840, 259.200], ["M9", 219.240, 259.200], ["M9", 208.440, 302.400], ["M9", 213.840, 302.400], ["M9", 219.240, 302.400], ["M9", 208.440, 345.600], ["M9", 213.840, 345.600], ["M9", 219.240, 345.600], ["M9", 251.640, 43.200], ["M9", 257.040, 43.200], ["M9", 262.440, 43.200], ["M9", 251.640, 86.400], ["M9", 257.040, 86.400], ["M9", 262.440, 86.400], ["M9", 251.640, 129.600], ["M9", 257.040, 129.600], ["M9", 262.440, 129.600], ["M9", 251.640, 172.800], ["M9", 257.040, 172.800], ["M9", 262.440, 172.800], ["M9", 251.640, 216.000], ["M9", 257.040, 216.000], ["M9", 262.440, 216.000], ["M9", 251.640, 259.200], ["M9", 257.040, 259.200], ["M9", 262.440, 259.200], ["M9", 251.640, 302.400], ["M9", 257.040, 302.400], ["M9", 262.440, 302.400], ["M9", 251.640, 345.600], ["M9", 257.040, 345.600], ["M9", 262.440, 345.600], ["M9", 294.840, 43.200], ["M9", 300.240, 43.200], ["M9", 305.640, 43.200], ["M9", 294.840, 86.400], ["M9", 300.240, 86.400], ["M9", 305.640, 86.400], ["M9", 294.840, 129.600], ["M9", 300.240, 129.600], ["M9", 305.640, 129.600], ["M9", 294.840, 172.800], ["M9", 300.240, 172.800], ["M9", 305.640, 172.800], ["M9", 294.840, 216.000], ["M9", 300.240, 216.000], ["M9", 305.640, 216.000], ["M9", 294.840, 259.200], ["M9", 300.240, 259.200], ["M9", 305.640, 259.200], ["M9", 294.840, 302.400], ["M9", 300.240, 302.400], ["M9", 305.640, 302.400], ["M9", 294.840, 345.600], ["M9", 300.240, 345.600], ["M9", 305.640, 345.600], ["M9", 338.040, 43.200], ["M9", 343.440, 43.200], ["M9", 348.840, 43.200], ["M9", 338.040, 86.400], ["M9", 343.440, 86.400], ["M9", 348.840, 86.400], ["M9", 338.040, 129.600], ["M9", 343.440, 129.600], ["M9", 348.840, 129.600], ["M9", 338.040, 172.800], ["M9", 343.440, 172.800], ["M9", 348.840, 172.800], ["M9", 338.040, 216.000], ["M9", 343.440, 216.000], ["M9", 348.840, 216.000], ["M9", 338.040, 259.200], ["M9", 343.440, 259.200], ["M9", 348.840, 259.200], ["M9", 338.040, 302.400], ["M9", 343.440, 302.400], ["M9", 348.840, 302.400], ["M9", 338.040, 345.600], ["M9", 343.440, 345.600], ["M9", 348.840, 345.600], ["M9", 381.240, 43.200], ["M9", 386.640, 43.200], ["M9", 392.040, 43.200], ["M9", 381.240, 86.400], ["M9", 386.640, 86.400], ["M9", 392.040, 86.400], ["M9", 381.240, 129.600], ["M9", 386.640, 129.600], ["M9", 392.040, 129.600], ["M9", 381.240, 172.800], ["M9", 386.640, 172.800], ["M9", 392.040, 172.800], ["M9", 381.240, 216.000], ["M9", 386.640, 216.000], ["M9", 392.040, 216.000], ["M9", 381.240, 259.200], ["M9", 386.640, 259.200], ["M9", 392.040, 259.200], ["M9", 381.240, 302.400], ["M9", 386.640, 302.400], ["M9", 392.040, 302.400], ["M9", 381.240, 345.600], ["M9", 386.640, 345.600], ["M9", 392.040, 345.600]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the strip chains are stitched by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each strip chain ends in a lockup latch before its scan_out port"
