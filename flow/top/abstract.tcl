# ABSTRACT
# The block's abstract for the node chip closes every layer over the die; its supply pins are the M9 mesh.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# NETLIST
write_verilog -remove_cells $filler_cells $::env(NETLIST)
