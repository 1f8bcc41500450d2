include = "signoff/pia_top.limits.toml"
design = "design.json"

[[macro]]
name = "pia_tile"
lef = "build/pia_tile/pia_tile.lef"
gds = "build/pia_tile/pia_tile.gds"
lib = { slow = "build/pia_tile/pia_tile_SS.lib", typical = "build/pia_tile/pia_tile_TT.lib", fast = "build/pia_tile/pia_tile_FF.lib" }
