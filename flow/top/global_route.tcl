# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/$stage.before_repair.txt
source flow/hold_classes.tcl
report_hold_classes $reports/$stage.hold_classes.txt

# REPAIR
# The routes of repaired nets are brought up to date at the end of the session.
global_route -start_incremental
repair_design
# Hold is mended before setup as well as after it: setup repair also mends the hold misses that it meets, with the
# ordinary buffers, and left 558 BUFx2 and BUFx4 on hold paths when it ran first.
source flow/hold_repair.tcl
repair_hold_with $hold_cells $hold_margin
repair_timing -setup
repair_hold_with $hold_cells $hold_margin
# Delay cells drive weakly, and long single-load wires came out of routing up to 13% slower than estimated, so
# slews are mended once more with a margin of 20% for the routes to come.
repair_design -slew_margin 20
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/$stage.congestion_after.rpt
estimate_parasitics -global_routing
set parasitics_ready 1

# REPORTS
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout input_pin net} \
  > $reports/$stage.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew input_pin} > $reports/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.txt
report_clock_skew > $reports/$stage.clock.txt
