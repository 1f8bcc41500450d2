# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP GRID AND MESH
# Rails and low straps serve the strips and channels. M7 runs over the whole
# die, since over the tiles it is the landing between their M6 pins and M8.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer $strip_strap_layers width $strip_strap_widths spacing $strip_strap_spacings offset $strip_strap_offsets {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $strip_strap_pitch -offset $offset
}
add_pdn_stripe -grid core -layer $landing_layer -width $landing_width -spacing $landing_spacing \
  -pitch $landing_pitch -offset $landing_offset
foreach layer $mesh_layers offset $mesh_offsets {
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $offset
}
set stack [concat M1 M2 $strip_strap_layers $landing_layer $mesh_layers]
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  if {[dict exists $cut_pitches $lower]} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitches $lower]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# TILE LANDING
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers [list M6 $landing_layer] -cut_pitch [dict get $cut_pitches M6]

pdngen

# CHECK
# The top has no supply pins: it is fed from the bumps above M9.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $reports/grid_$net.rpt
}

# FEED POINTS
# The rails come in through bumps, each rail's on a square grid of its own,
# half a pitch apart in both directions. Sign-off feeds each net at the top
# straps under its bumps, one point on each strap at the bump's centre.
set top_mesh [lindex $mesh_layers end]
set sources [open $reports/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} start [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_mesh} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  for {set x $start} {$x + $bump_size / 2 <= [[$block getDieArea] xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y + $bump_size / 2 <= [[$block getDieArea] yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      foreach strap [lsort -unique -real $straps] {
        if {abs($strap - $x) <= $bump_size / 2} {
          lappend points [format {["%s", %.3f, %.3f]} $top_mesh $strap $y]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
