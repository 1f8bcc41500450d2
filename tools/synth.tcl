# LIBRARIES
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
flow_source $::env(PLATFORM_RC)

# SOURCES
read_rtl -top $::env(TOP) -ignore_assertions {*}$::env(RTL_FILES)

# Registers keep their names and values, so the sign-off's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Port budgets count from the registers' mean clock arrival, so the depth of the tree must not count at ports.
set_clock_latency 0 [all_clocks]

# The kit's clock gates, each u_icg in a pia_clock_gate, stay as written; an always-enabled one would otherwise be
# folded into the clock net.
set clock_gates [get_cells -hierarchical *u_icg]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# BUILD
file mkdir $::env(SYNTH_REPORTS)
synthesize -stages $::env(SYNTH_STAGES)

# RESULTS
report_results > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_register_record $::env(SYNTH_REPORTS)/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
