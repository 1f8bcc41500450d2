# ABSTRACT
# The abstract closes M1 to M6 over the whole tile, and its supply pins are the M6 straps.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# NETLIST
write_verilog -remove_cells $filler_cells $::env(NETLIST)
file copy -force $reports/pins.csv $::env(PIN_PLAN)
