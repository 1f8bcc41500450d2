# LAYERS
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# FILL
# Every row is filled, the channels' too, so that the wells of the tree's cells there reach the taps. The
# channels' blockages have done their work once the last cell is placed.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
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
