# VIEWS FOR THE TOP
# The abstract closes M1 to M6 over the whole tile, where its own routing will run.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
write_timing_model -library_name $::env(TOP)_slow -cell_name $::env(TOP) $::env(TIMING_VIEW)
file copy -force $reports/pins.csv $::env(PIN_PLAN)
