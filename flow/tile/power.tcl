# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The M6 straps are the tile's supply pins, on which the top lands its own grid.
define_pdn_grid -name tile -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer $strap_layers width $strap_widths spacing $strap_spacings offset $strap_offsets {
  add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 [lindex $strap_layers 0]]
add_pdn_connect -grid tile -layers $strap_layers
pdngen
