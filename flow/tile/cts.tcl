# CLOCK GATES
# Synthesis instantiates the smallest clock gate everywhere. Sizing them from the tree on lets a gate drive its
# registers in one level, which brings its clock pin closer to theirs and shortens the tree.
unset_dont_use [get_lib_cells $clock_gate_cells]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# CLOCK TREE
# Strong leaves, each driving up to 64 registers at a slew of 60 ps, keep the tree small and its wires short. Weaker
# LVT leaves needed more than twice the cells and took more power and 40 ps more latency (run 048).
clock_tree_synthesis -max_skew $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffers -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_slew $clock_max_slew
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout input_pin net} \
  > $reports/$stage.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew input_pin} > $reports/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.txt
report_clock_skew > $reports/$stage.clock.txt
report_clock_latency >> $reports/$stage.clock.txt
