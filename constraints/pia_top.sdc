# MODE
# The flow reads this file with no sign-off mode set.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
# The flow leaves scan_en free, so that shift paths get hold repair.
if {$mode eq "func"} {
  # Functional operation holds scan_en low, so this mode times the functional paths alone.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shifting holds scan_en high, so this mode times the chains alone.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views for the node chip leave the drivers out, since the chip times its own and a driver here would count
# twice.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {egress_valid* egress_data*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  # Shifting gives every port 3000 ps of its 10000 ps cycle.
  set ingress_budget 3000
  set egress_budget 3000
  set other_budget 3000
} else {
  set ingress_budget 400
  set egress_budget 500
  set other_budget 400
}

# INGRESS
set ingress_inputs [get_ports {ingress_valid* ingress_data*}]
set_input_delay {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget [get_ports ingress_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready]

# EGRESS
set egress_outputs [get_ports {egress_valid* egress_data*}]
set_output_delay {*}$outside -max $egress_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max $egress_budget [get_ports egress_ready]
set_input_delay {*}$outside -min 0 [get_ports egress_ready]

# RESET
set_input_delay {*}$outside -max $other_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max $other_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $other_budget [get_ports scan_en]
if {$mode eq "flow"} {
  # Sign-off holds scan_en constant in both modes, so only the flow times its buffer tree, which reaches every
  # register and tile. The enable settles for several cycles before a shift or a capture, so the tree gets four
  # cycles, and hold stays at the launching edge.
  set_multicycle_path 4 -setup -from [get_ports scan_en]
  set_multicycle_path 3 -hold -from [get_ports scan_en]
}
set_output_delay {*}$outside -max $other_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  # Behind the tree the flow's repairs hold the chain ends to their shift budget, or they may string slow buffers
  # along them. They leave a latch at the falling edge, and shifting gives them 2000 ps from there (3000 ps of
  # output delay at a 10000 ps period), which at the functional period is an output delay of -1500 ps.
  set_output_delay {*}$outside -max -1500 [get_ports scan_out*]
} elseif {$mode ne "shift"} {
  # Every chain ends in a lockup latch that opens on the falling edge, and outside shifting the chains carry
  # nothing. Only shift mode holds scan_out to a setup budget. Hold is timed in every mode.
  set_false_path -setup -to [get_ports scan_out*]
}
