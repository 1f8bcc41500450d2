# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLVT cells wait for the swap by slack after placement.
set_dont_use $slvt_cells

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
