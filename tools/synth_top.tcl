# LIBRARIES
# The tile's views come last, since the first Liberty file sets the units.
set_thread_count $::env(TOP_THREADS)
foreach lib [concat $::env(SYNTH_LIBS) $::env(TILE_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
flow_source $::env(PLATFORM_RC)

# SOURCES
# The tiles stay instances, timed by their own views where these exist.
read_rtl -top pia_top -blackbox pia_tile -ignore_assertions {*}$::env(TOP_RTL_FILES)

# The strips and their main blocks stay modules, so that every cell carries
# its block's name into the flat netlist and the layout can keep each block
# in its own place.
set_keep_hierarchy pia_west_strip pia_east_strip pia_south_strip pia_row_launcher pia_egress_stage pia_fifo* pia_unload_sequencer

# Registers keep their names and values, so the scan swap and the sign-off's RTL check find each one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Each tied scan output gets a tie cell of its own, which the chain stitch replaces.
set_tie_cells -per_port

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(TOP_SDC)

# Port budgets count from the registers' mean clock arrival, so the depth of the tree must not count at ports.
set_clock_latency 0 [all_clocks]

# An always-enabled gate would otherwise be folded into the clock net.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# BUILD
set reports $::env(TOP_SYNTH_REPORTS)
file mkdir $reports
synthesize

# RESULTS
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist -flat -paths $::env(TOP_SYNTH_NETLIST)
