set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# CLOCK, RESET AND SHIFT ENABLE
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

# INGRESS, EGRESS AND STRIP CHAINS
set strip_scan_in [lmap chain $scan_chains { get_ports $scan_in\[$chain\] }]
set strip_scan_out [lmap chain $scan_chains { get_ports $scan_out\[$chain\] }]
set_io_pin_constraint -pin_names [concat [get_ports {ingress_valid* ingress_data* ingress_ready}] $strip_scan_in] \
  -region left:*
set_io_pin_constraint -pin_names [concat [get_ports {egress_valid* egress_data* egress_ready}] $strip_scan_out] \
  -region right:*
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -corner_avoidance $core_margin
