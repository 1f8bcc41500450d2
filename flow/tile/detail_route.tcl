# LAYERS
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# FILL
# Fillers go in after routing and hold no metal but the rails, so every row ends up full with the taps in place.
filler_placement $filler_cells
global_connect
check_placement

# TIMING
# Extraction drops the router's patches, so the checkpoint keeps the routes and timing here reads the global routes.
estimate_parasitics -global_routing
set parasitics_ready 1
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/$stage.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/$stage.hold.txt
set drc_report [open $reports/$stage.drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $drc_report]]]
close $drc_report
