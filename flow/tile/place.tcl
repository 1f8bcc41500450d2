# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLVT cells wait for the swap by slack after placement.
set_dont_use $slvt_cells

# PORT BUFFERS
# The column bus crosses the tile through one OR gate a bit within 120 ps of its budget, so its input pins drive that
# gate without a buffer of their own.
buffer_ports -inputs -outputs
set feedthrough_buffers {}
foreach port [get_ports north_unload_data*] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    lappend feedthrough_buffers [get_cells -of_objects $pin]
  }
}
if {[llength $feedthrough_buffers] != 113} {
  error "expected a port buffer on each of the 113 column bus inputs, found [llength $feedthrough_buffers]"
}
remove_buffers $feedthrough_buffers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
