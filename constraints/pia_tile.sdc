# MODE
set signoff [info exists ::env(SIGNOFF_MODE)]
set mode func
if {$signoff} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
# The flow leaves scan_en free, so that shift paths get hold repair.
if {$signoff} {
  # Functional operation holds scan_en low and shifting holds it high, so each mode times its own paths.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views for the top leave the drivers out, because the top times its own and a driver here would count twice.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]

# The straps are tied by the top and never change, so a short budget keeps them off the lanes' paths. Each chain
# ends in a lockup latch that opens on the falling edge, so scan_out leaves in the second half of the cycle and the
# next tile's scan_in, at the lane budget, leaves 200 ps outside. Shifting gives every port 3000 ps of 10000 ps.
set lane 800
set column_in 50
set strap 100
set chain_out 200
if {$mode eq "shift"} {
  set lane 3000
  set column_in 3000
  set strap 3000
  set chain_out 3000
}

# WEST LANES
set_input_delay {*}$outside -max $lane [get_ports {west_atom_valid west_atom_data[*] west_force_valid west_force_data[*]}]
set_output_delay {*}$outside -max $lane [get_ports {west_atom_credit west_force_credit}]

# EAST LANES
set_output_delay {*}$outside -max $lane [get_ports {east_atom_valid east_atom_data[*] east_force_valid east_force_data[*]}]
set_input_delay {*}$outside -max $lane [get_ports {east_atom_credit east_force_credit}]

# COLUMN BUS AND COMMAND
# The bus crosses the tile as a feedthrough, which keeps 120 ps of the cycle after uncertainty.
set_input_delay {*}$outside -max $column_in [get_ports {north_unload_data[*]}]
set_output_delay {*}$outside -max $lane [get_ports {south_unload_data[*]}]
set_input_delay {*}$outside -max $lane [get_ports {south_unload_cmd[*]}]
set_output_delay {*}$outside -max $lane [get_ports {north_unload_cmd[*]}]

# RESET
set_input_delay {*}$outside -max $lane [get_ports rst_n]
set_output_delay {*}$outside -max $lane [get_ports rst_n_east]

# STRAPS
set_input_delay {*}$outside -max $strap [get_ports {tile_row[*] tile_col[*]}]

# SCAN
set_input_delay {*}$outside -max $lane [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $chain_out [get_ports {scan_out[*]}]
if {$signoff} {
  set_input_delay {*}$outside -max $lane [get_ports scan_en]
} else {
  # Sign-off holds scan_en constant in both modes, so only the flow times its tree, against the whole cycle.
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
