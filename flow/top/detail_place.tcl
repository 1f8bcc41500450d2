# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_worst_slack -max > $reports/$stage.slack.txt
report_tns >> $reports/$stage.slack.txt
report_worst_slack -min >> $reports/$stage.slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout input_pin net} \
  > $reports/$stage.paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.txt
