set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# CLOCK AND SHIFT ENABLE
# These sit in the middle of the west edge, where the clock tree will start.
set offset [expr {-($middle_pin_pitch * ([llength $middle_pins] - 1)) / 2.0}]
foreach name $middle_pins {
  place_pin -pin_name $name -layer $pin_layer -location [list 0 [expr {$die_middle + $offset}]] \
    -force_to_die_boundary
  set offset [expr {$offset + $middle_pin_pitch}]
}

# TILE CHAINS
# Chains 0 to 15 run from the port straight to a tile of column 0 and from a
# tile of column 3 straight to the port, so each port faces its tile pin.
foreach port [concat [get_ports $scan_in*] [get_ports $scan_out*]] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {[$bterm getIoType] eq "INPUT" ? 0 : $die_width}]
    place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $y] -force_to_die_boundary
  }
}

# INGRESS AND EGRESS
# Both buses face the middle bands of their strips, level with the channels under the rows that the settings name.
proc band_range {row} {
  set above [[$::block findInst u_tile_r${row}_c0] getBBox]
  set below [[$::block findInst u_tile_r[expr {$row + 1}]_c0] getBBox]
  set middle [expr {([$above yMin] + [$below yMax]) / 2.0 / $::dbu}]
  format %.3f-%.3f [expr {$middle - $::bus_pin_reach}] [expr {$middle + $::bus_pin_reach}]
}
set_io_pin_constraint -pin_names [get_ports {ingress_valid* ingress_data* ingress_ready}] \
  -region left:[band_range [dict get $middle_channels west]]
set_io_pin_constraint -pin_names [get_ports {egress_valid* egress_data* egress_ready}] \
  -region right:[band_range [dict get $middle_channels east]]

# RESET
# The egress valid bits take rst_n within the cycle, down the west strip, along the south strip and up the east
# strip, so the pin sits level with the egress band rather than with the ingress.
set reset_band [split [band_range $reset_pin_channel] -]
place_pin -pin_name $reset_pin -layer $pin_layer \
  -location [list 0 [expr {([lindex $reset_band 0] + [lindex $reset_band 1]) / 2.0}]] -force_to_die_boundary

# STRIP CHAINS
# The strip chains run from the north end of the west strip round to the north end of the east strip.
set die_top [expr {[$die yMax] / double($dbu)}]
set chain_range [format %.3f-%.3f [expr {$die_top - 2 * $strip_chain_pin_offset}] [expr {$die_top - $strip_chain_pin_offset}]]
set_io_pin_constraint -pin_names [lmap chain $scan_chains { get_ports $scan_in\[$chain\] }] -region left:$chain_range
set_io_pin_constraint -pin_names [lmap chain $scan_chains { get_ports $scan_out\[$chain\] }] -region right:$chain_range
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -corner_avoidance $core_margin
