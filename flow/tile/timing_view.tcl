# PARASITICS
# The constraints are read once more before the SPEF, since a load set after it is timed wrongly until it is read again.
extract_parasitics -ext_model_file $::env(PLATFORM_RCX)
write_spef $::env(VIEW_SPEF)
read_sdc $::env(SDC_FILE)
read_spef $::env(VIEW_SPEF)
set parasitics_ready 1

# TIMING VIEW
write_timing_model -library_name $::env(TOP)_$::env(TIMING_VIEW) -cell_name $::env(TOP) $::env(VIEW_LIB)

# REPORTS
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout input_pin net} \
  > $reports/$stage.paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew input_pin} > $reports/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.txt
report_clock_skew > $reports/$stage.clock.txt
report_clock_latency >> $reports/$stage.clock.txt
