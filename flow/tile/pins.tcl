# TRACKS
set tech [[ord::get_db] getTech]
set side [expr {[[$block getDieArea] dx] / double($dbu)}]

proc track_coordinates {layer_name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set values [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lsort -real [lmap value $values { expr {$value / double($::dbu)} }]]
}

# Evenly spread places between low and high, each moved to the nearest track that no earlier place took
proc spread {count low high tracks} {
  set step [expr {($high - $low) / double($count - 1)}]
  set next 0
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    set want [expr {$low + $i * $step}]
    while {$next + 1 < [llength $tracks] && abs([lindex $tracks $next+1] - $want) <= abs([lindex $tracks $next] - $want)} {
      incr next
    }
    lappend places [lindex $tracks $next]
    incr next
  }
  return $places
}

proc bus_width {name} {
  llength [get_ports "$name\[*\]"]
}

# WEST AND EAST EDGES
# Each row holds a west pin and the east pin that faces it at the same height; the west-only pins sit in a gap near the
# middle, beside the reset. Rows run from south to north.
set rows {}
lappend rows {west_force_credit east_force_credit} {west_force_valid east_force_valid}
for {set i 0} {$i < [bus_width west_force_data]} {incr i} {
  lappend rows [list west_force_data\[$i\] east_force_data\[$i\]]
}
foreach name {tile_row[0] tile_row[1] clk scan_en tile_col[0] tile_col[1]} {
  lappend rows [list $name {}]
}
lappend rows {rst_n rst_n_east}
for {set i 0} {$i < [bus_width west_atom_data]} {incr i} {
  lappend rows [list west_atom_data\[$i\] east_atom_data\[$i\]]
}
lappend rows {west_atom_valid east_atom_valid} {west_atom_credit east_atom_credit}

# Chain k enters and leaves in the k-th band from the south, where scan stitching gathers its flops.
set chain_count [llength $scan_chains]
set row_count [expr {[llength $rows] + $chain_count}]
set band 0
foreach chain [lsort -integer $scan_chains] {
  set row [expr {int(($band + 0.5) * $row_count / $chain_count)}]
  set rows [linsert $rows $row [list $scan_in\[$chain\] $scan_out\[$chain\]]]
  incr band
}

set heights [spread [llength $rows] $pin_corner_clearance [expr {$side - $pin_corner_clearance}] \
  [track_coordinates $lane_layer y]]
foreach pair $rows y $heights {
  lassign $pair west east
  place_pin -pin_name $west -layer $lane_layer -location [list 0 $y] -force_to_die_boundary
  if {$east ne ""} {
    place_pin -pin_name $east -layer $lane_layer -location [list $side $y] -force_to_die_boundary
  }
}

# NORTH AND SOUTH EDGES
# The column bus and its command cross the east half, near the unload register and the accumulators. Tracks under
# the supply straps of the same layer are left out.
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $column_layer} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}
set layer [$tech findLayer $column_layer]
set clearance [expr {([$layer getSpacing] + [$layer getWidth]) / double($dbu)}]
set free {}
foreach x [track_coordinates $column_layer x] {
  set blocked 0
  foreach strap $straps {
    lassign $strap low high
    if {$x > $low - $clearance && $x < $high + $clearance} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free $x
  }
}

set columns {}
for {set i 0} {$i < [bus_width north_unload_cmd]} {incr i} {
  lappend columns [list north_unload_cmd\[$i\] south_unload_cmd\[$i\]]
}
for {set i 0} {$i < [bus_width north_unload_data]} {incr i} {
  lappend columns [list north_unload_data\[$i\] south_unload_data\[$i\]]
}
lassign $column_span west_share east_share
set places [spread [llength $columns] [expr {$west_share * $side}] [expr {$east_share * $side}] $free]
foreach pair $columns x $places {
  lassign $pair north south
  place_pin -pin_name $north -layer $column_layer -location [list $x $side] -force_to_die_boundary
  place_pin -pin_name $south -layer $column_layer -location [list $x 0] -force_to_die_boundary
}

# PIN PLAN
set plan [open $reports/pins.csv w]
puts $plan "pin,layer,x_um,y_um"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      puts $plan "[$bterm getName],[[$box getTechLayer] getName],[format %.3f $x],[format %.3f $y]"
    }
  }
}
close $plan
