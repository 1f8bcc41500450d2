# TILE
set db [ord::get_db]
set tile [$db findMaster $tile_master]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
foreach side [list $tile_width $tile_height] {
  if {abs($side / $side_grid - round($side / $side_grid)) > 1e-6} {
    error "floorplan: the tile side $side um is no multiple of $side_grid um"
  }
}

# The pitch is the least multiple of the grid that leaves a channel, so every
# tile sits on the rows and on the tracks of M1 to M9 alike.
proc pitch_for {side} {
  expr {ceil(($side + $::channel_min) / $::grid - 1e-9) * $::grid}
}
set pitch_x [pitch_for $tile_width]
set pitch_y [pitch_for $tile_height]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]
if {$channel_x > $channel_max || $channel_y > $channel_max} {
  error "floorplan: channels of [format %.2f $channel_x] and [format %.2f $channel_y] um exceed $channel_max um"
}
set array_width [expr {($array_columns - 1) * $pitch_x + $tile_width}]
set array_height [expr {($array_rows - 1) * $pitch_y + $tile_height}]

# STRIP AREAS
# Flops are counted as the SDFH that the scan swap makes of them. Cells of no
# strip, such as ties, are split among the strips in proportion.
set strip_area [dict create]
foreach {strip prefix} $strip_blocks {
  dict set strip_area $strip 0.0
}
set loose_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set owner ""
  foreach {strip prefix} $strip_blocks {
    if {[string match $prefix.* [$inst getName]]} {
      set owner $strip
    }
  }
  if {$owner eq ""} {
    set loose_area [expr {$loose_area + $area}]
  } else {
    dict set strip_area $owner [expr {[dict get $strip_area $owner] + $area}]
  }
}
set strips_total [tcl::mathop::+ {*}[dict values $strip_area]]
dict for {strip area} $strip_area {
  dict set strip_area $strip [expr {$area * (1 + $loose_area / $strips_total)}]
}

# STRIP SIZES
# The array's corner sits on the grid, and the die's far edges on rows and sites.
proc to_grid {length} {
  expr {ceil($length / $::grid - 1e-9) * $::grid}
}
set south_height [expr {max([dict get $strip_min south], [dict get $strip_area south] / ($strip_utilization * $array_width))}]
set array_y [to_grid [expr {$core_margin + $south_height}]]
set core_height [expr {$array_y - $core_margin + $array_height}]
set west_width [expr {max([dict get $strip_min west], [dict get $strip_area west] / ($strip_utilization * $core_height))}]
set array_x [to_grid [expr {$core_margin + $west_width}]]
set east_x [expr {$array_x + $array_width}]
set east_width [expr {max([dict get $strip_min east], [dict get $strip_area east] / ($strip_utilization * $core_height))}]
set die_width [expr {ceil(($east_x + $east_width + $core_margin) / $side_grid - 1e-9) * $side_grid}]
set die_height [expr {$array_y + $array_height + $north_margin}]

# ROWS AND TRACKS
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $north_margin}]]
source $::env(PLATFORM_TRACKS)

# TILES
# Row 0 is the northernmost. No tile is flipped, so facing pins meet on one track.
foreach inst [get_cells u_tile_*] {
  if {![regexp {^u_tile_r(\d+)_c(\d+)$} [get_full_name $inst] -> row column]} {
    error "floorplan: [get_full_name $inst] is no tile of the array"
  }
  set x [expr {$array_x + $column * $pitch_x}]
  set y [expr {$array_y + ($array_rows - 1 - $row) * $pitch_y}]
  place_macro -macro_name [get_full_name $inst] -location [list $x $y] -orientation R0 -exact
  [$block findInst [get_full_name $inst]] setPlacementStatus LOCKED
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

# CHANNELS
# The channels between tiles are for routing and, later, the clock tree's
# buffers. Hard blockages keep every other cell out, but must leave the taps'
# own sites free, or the taps count as misplaced.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lappend taps [$inst getBBox]
  }
}

proc block_channel {x0 y0 x1 y1} {
  set low [expr {round($x0 * $::dbu)}]
  set high [expr {round($x1 * $::dbu)}]
  set bottom [expr {round($y0 * $::dbu)}]
  set top [expr {round($y1 * $::dbu)}]
  set gaps {}
  foreach box $::taps {
    if {[$box xMax] > $low && [$box xMin] < $high && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend gaps [list [$box xMin] [$box xMax]]
    }
  }
  set start $low
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_low gap_high
    if {$gap_low > $start} {
      create_blockage -region [list [expr {$start / double($::dbu)}] $y0 [expr {$gap_low / double($::dbu)}] $y1]
    }
    set start [expr {max($start, $gap_high)}]
  }
  if {$start < $high} {
    create_blockage -region [list [expr {$start / double($::dbu)}] $y0 $x1 $y1]
  }
}

set array_top [expr {$array_y + $array_height}]
for {set column 1} {$column < $array_columns} {incr column} {
  set x [expr {$array_x + $column * $pitch_x}]
  for {set row 0} {$row < $array_rows} {incr row} {
    set y [expr {$array_y + $row * $pitch_y}]
    block_channel [expr {$x - $channel_x}] $y $x [expr {$y + $tile_height}]
  }
}
for {set row 1} {$row < $array_rows} {incr row} {
  set y [expr {$array_y + $row * $pitch_y}]
  block_channel $array_x [expr {$y - $channel_y}] $east_x $y
}

# FLOORPLAN RECORD
set record [open $reports/floorplan.txt w]
puts $record "tile_um [format %.3f $tile_width] [format %.3f $tile_height]"
puts $record "pitch_um [format %.3f $pitch_x] [format %.3f $pitch_y]"
puts $record "channel_um [format %.3f $channel_x] [format %.3f $channel_y]"
puts $record "array_um [format %.3f $array_x] [format %.3f $array_y] [format %.3f $east_x] [format %.3f $array_top]"
puts $record "die_um [format %.3f $die_width] [format %.3f $die_height]"
dict for {strip area} $strip_area {
  puts $record "${strip}_cell_area_um2 [format %.1f $area]"
}
puts $record "west_width_um [format %.3f [expr {$array_x - $core_margin}]]"
puts $record "east_width_um [format %.3f [expr {$die_width - $core_margin - $east_x}]]"
puts $record "south_height_um [format %.3f [expr {$array_y - $core_margin}]]"
close $record
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, tile pitch [format %.2f $pitch_x] x [format %.2f $pitch_y] um"
