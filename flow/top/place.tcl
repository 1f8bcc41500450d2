# LAYERS
# Over the tiles only M7 is free, and M8 and M9 carry the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLVT cells wait for the swap by slack after placement.
set_dont_use $slvt_cells

# PORT BUFFERS
buffer_ports -inputs -outputs

# ARRAY
proc um {value} {
  expr {$value / double($::dbu)}
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row column]} {
    dict set tiles $row $column $inst
  }
}
set tile_master [[dict get $tiles 0 0] getMaster]
set tile_side [um [$tile_master getWidth]]
set origin [[dict get $tiles [expr {$array_rows - 1}] 0] getBBox]
set array_x0 [um [$origin xMin]]
set array_y0 [um [$origin yMin]]
set pitch [expr {[um [[[dict get $tiles 0 1] getBBox] xMin]] - $array_x0}]
set channel [expr {$pitch - $tile_side}]
set array_x1 [expr {$array_x0 + ($array_columns - 1) * $pitch + $tile_side}]
set array_y1 [expr {$array_y0 + ($array_rows - 1) * $pitch + $tile_side}]

proc row_bottom {row} {
  expr {$::array_y0 + ($::array_rows - 1 - $row) * $::pitch}
}
proc column_left {column} {
  expr {$::array_x0 + $column * $::pitch}
}

# Middle lines of the strips, and the channels that the middle bands face
set west_line [expr {($core_x0 + $array_x0) / 2}]
set east_line [expr {($array_x1 + $core_x1) / 2}]
set south_line [expr {($core_y0 + $array_y0) / 2}]
set band_middles [dict create]
dict for {strip row} $middle_channels {
  dict set band_middles $strip [expr {[row_bottom $row] - $channel / 2}]
}
set band_middle [dict get $band_middles west]

# Span of the tile's pins whose names match, in the tile's own coordinates
proc pin_span {pattern axis} {
  set low 1e9
  set high -1e9
  foreach mterm [$::tile_master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    if {$axis eq "x"} {
      set low [expr {min($low, [um [$box xMin]])}]
      set high [expr {max($high, [um [$box xMax]])}]
    } else {
      set low [expr {min($low, [um [$box yMin]])}]
      set high [expr {max($high, [um [$box yMax]])}]
    }
  }
  list $low $high
}

# BLOCKS
# Each cell goes to the block of the first pattern that its name matches, read without the escapes of its
# brackets. Names keep the hierarchy of the strips' main modules, and the generate blocks of their registers.
proc escaped {prefix} {
  string map {[ \\[ ] \\] ? \\? * \\*} $prefix
}
set block_patterns {}
dict for {corner patterns} $corner_cells {
  lappend block_patterns $corner $patterns
}
dict for {column patterns} $relay_cells {
  lappend block_patterns relay_$column $patterns
}
for {set row 0} {$row < $array_rows} {incr row} {
  lappend block_patterns west_row_$row [list "[escaped u_west.g_row\[$row\]].*"]
}
lappend block_patterns west_middle {u_west.*}
for {set row 0} {$row < $array_rows} {incr row} {
  lappend block_patterns east_row_$row [list "[escaped u_east.g_row\[$row\]].*" "[escaped u_east.force_credit\[$row\]]*"]
}
lappend block_patterns east_middle {u_east.*}
for {set column 0} {$column < $array_columns - 1} {incr column} {
  lappend block_patterns south_foot_$column [list "[escaped u_south.g_column\[$column\]].*"]
}
lappend block_patterns south_end {u_south.*}

proc block_of_name {name} {
  set name [string map {\\ {}} $name]
  foreach {block patterns} $::block_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $block
      }
    }
  }
  return ""
}

set block_of [dict create]
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  set owner [block_of_name [$inst getName]]
  if {$owner eq ""} {
    lappend loose $inst
  } else {
    dict set block_of $inst $owner
  }
}

# Gates carry only their strip's name. One whose loads all lie in a single block of the same strip joins it,
# round by round, so the logic in front of a block's registers stands with them.
proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL"}
}
proc load_blocks {inst} {
  set blocks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other eq $inst || ![$load isInputSignal]} {
        continue
      }
      if {![dict exists $::block_of $other]} {
        return {}
      }
      lappend blocks [dict get $::block_of $other]
    }
  }
  lsort -unique $blocks
}
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  dict for {inst owner} $block_of {
    if {$owner ni {west_middle east_middle south_end} || [is_register $inst]} {
      continue
    }
    set blocks [load_blocks $inst]
    set strip [lindex [split $owner _] 0]
    if {[llength $blocks] == 1 && $blocks ne $owner && [string match $strip\_* $blocks]} {
      dict set block_of $inst $blocks
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}

# Cells of no strip, such as port buffers and ties, take the block of most of their neighbours, round by round.
# Wide nets such as the shift enable do not vote.
proc block_by_votes {inst} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $::block_of $neighbour]} {
        dict incr votes [dict get $::block_of $neighbour]
      }
    }
  }
  if {![dict size $votes]} {
    return ""
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}
set loose_count [llength $loose]
while {[llength $loose]} {
  set waiting {}
  set settled {}
  foreach inst $loose {
    set owner [block_by_votes $inst]
    if {$owner eq ""} {
      lappend waiting $inst
    } else {
      lappend settled $inst $owner
    }
  }
  if {![llength $settled]} {
    break
  }
  dict for {inst owner} $settled {
    dict set block_of $inst $owner
  }
  set loose $waiting
}
foreach inst $loose {
  dict set block_of $inst west_middle
}

set block_area [dict create]
foreach {owner patterns} $block_patterns {
  dict set block_area $owner 0.0
}
dict for {inst owner} $block_of {
  set master [$inst getMaster]
  dict set block_area $owner [expr {[dict get $block_area $owner] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# BLOCK BOXES
# The middle bands and the unload FIFO's box are sized for their cells. The row bands share the rest of their
# strips, and each column's foot spans the pins of its column bus.
proc band_height {owner width} {
  expr {[dict get $::block_area $owner] / ($::band_utilization * $width)}
}
set west_width [expr {$array_x0 - $core_x0}]
set east_width [expr {$core_x1 - $array_x1}]
set south_height [expr {$array_y0 - $core_y0}]
set boxes [dict create]
dict set boxes southwest [list $core_x0 $core_y0 $array_x0 $array_y0]
dict set boxes southeast [list $array_x1 $core_y0 $core_x1 $array_y0]

foreach strip {west east} x0 [list $core_x0 $array_x1] x1 [list $array_x0 $core_x1] width [list $west_width $east_width] {
  set half [expr {[band_height ${strip}_middle $width] / 2}]
  set middle_row [dict get $middle_channels $strip]
  set middle_low [expr {[dict get $band_middles $strip] - $half}]
  set middle_high [expr {[dict get $band_middles $strip] + $half}]
  dict set boxes ${strip}_middle [list $x0 $middle_low $x1 $middle_high]
  for {set row 0} {$row < $array_rows} {incr row} {
    set low [expr {$row == $array_rows - 1 ? $array_y0 : [row_bottom $row] - $channel / 2}]
    set high [expr {$row == 0 ? $core_y1 : [row_bottom [expr {$row - 1}]] - $channel / 2}]
    if {$row == $middle_row} {
      set low $middle_high
    } elseif {$row == $middle_row + 1} {
      set high $middle_low
    }
    dict set boxes ${strip}_row_$row [list $x0 $low $x1 $high]
  }
}

set end_x0 [expr {$array_x1 - [dict get $block_area south_end] / ($band_utilization * $south_height)}]
dict set boxes south_end [list $end_x0 $core_y0 $array_x1 $array_y0]
lassign [pin_span south_unload_* x] pins_x0 pins_x1
for {set column 0} {$column < $array_columns - 1} {incr column} {
  set x0 [expr {[column_left $column] + $pins_x0 - $foot_margin}]
  set x1 [expr {min([column_left $column] + $pins_x1 + $foot_margin, $end_x0)}]
  dict set boxes south_foot_$column [list $x0 $core_y0 $x1 $array_y0]
}
dict for {column patterns} $relay_cells {
  set x0 [expr {[column_left $column] + $foot_margin}]
  dict set boxes relay_$column [list $x0 $core_y0 [expr {$x0 + $relay_box}] $array_y0]
}

# SCAN ENABLE TREE
# The enable's port buffer drives every scan flop, clock gate and tile pin. Its loads move onto a tree whose
# trunk follows the strips' middle lines, with a leaf for each block and a driver for each tile pin. The trunk
# and the tile drivers are fixed in the netlist and, after global placement, put back where they are planned.
set enable_port_net [[$block findBTerm $scan_enable] getNet]
set enable_net ""
foreach iterm [$enable_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        set enable_net [$output getNet]
      }
    }
  }
}
set db [ord::get_db]
set planned [dict create]
proc tree_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  dict set ::planned $inst [list $x $y]
  return $inst
}
proc drive {driver load_iterms name} {
  set net [odb::dbNet_create $::block $name]
  [$driver findITerm Y] connect $net
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Trunk points along the U of the strips: from the west strip's middle north to its end, and south round both
# corners to the north end of the east strip
set top_line [expr {$core_y1 - $channel}]
set west_north [list [list $west_line $band_middle] [list $west_line $top_line]]
set round_south [list [list $west_line $band_middle] [list $west_line $south_line] [list $east_line $south_line] \
  [list $east_line $top_line]]
proc trunk_points {path} {
  set points {}
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]]
    }
  }
  return $points
}

set loads [dict create]
set tile_loads {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend tile_loads $iterm
  } else {
    dict lappend loads [dict get $block_of $inst] $iterm
  }
}

set trunk_root [tree_cell $trunk_cell scan_enable_trunk_0 $west_line $band_middle]
set trunk_nodes [list [list $trunk_root $west_line $band_middle]]
set trunk_inputs [dict create $trunk_root {}]
set index 1
foreach path [list $west_north $round_south] {
  set previous $trunk_root
  foreach point [trunk_points $path] {
    lassign $point x y
    set node [tree_cell $trunk_cell scan_enable_trunk_$index $x $y]
    dict lappend trunk_inputs $previous [$node findITerm A]
    dict set trunk_inputs $node {}
    lappend trunk_nodes [list $node $x $y]
    set previous $node
    incr index
  }
}

proc nearest_node {x y} {
  set best ""
  set best_distance 1e9
  foreach node $::trunk_nodes {
    lassign $node inst node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Leaves: one for each block, placed with its block
dict for {owner iterms} $loads {
  lassign [dict get $boxes $owner] x0 y0 x1 y1
  set leaf [odb::dbInst_create $block [$db findMaster $leaf_cell] scan_enable_leaf_$owner]
  dict set block_of $leaf $owner
  drive $leaf $iterms scan_enable_$owner
  dict lappend trunk_inputs [nearest_node [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] [$leaf findITerm A]
}

# Tile pins: each from the strip that the shortest way through the channels reaches. A pin on a tile's west edge
# faces the west strip or the channel west of the tile, which the south strip reaches straight up, and the west or
# east strip through the channel under the tile's row.
set tile_branches {}
foreach iterm $tile_loads {
  set inst [$iterm getInst]
  regexp {_r(\d+)_c(\d+)$} [$inst getName] -> row column
  set box [$iterm getBBox]
  set pin_x [um [$box xMin]]
  set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set channel_x [expr {$pin_x - $channel / 2}]
  set under_row [expr {[row_bottom $row] - $channel / 2}]
  set ways [list [list [expr {$pin_y - $south_line}] $channel_x $south_line]]
  if {$column == 0} {
    lappend ways [list [expr {$pin_x - $west_line}] $west_line $pin_y]
  } elseif {$row < $array_rows - 1} {
    lappend ways [list [expr {$channel_x - $west_line + $pin_y - $under_row}] $west_line $under_row]
    lappend ways [list [expr {$east_line - $channel_x + $pin_y - $under_row}] $east_line $under_row]
  }
  lassign [lindex [lsort -real -index 0 $ways] 0] length x y
  set name scan_enable_[$inst getName]
  set driver [tree_cell $tile_branch_cell ${name}_driver $x $y]
  drive $driver [list $iterm] $name
  dict lappend trunk_inputs [nearest_node $x $y] [$driver findITerm A]
  lappend tile_branches [list [$inst getName] [format %.1f $length]]
}

# Trunk nets, from the port buffer down
set fixed_nets {}
set enable_loads [lmap iterm [$enable_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $enable_loads {
  $iterm disconnect
}
[$trunk_root findITerm A] connect $enable_net
lappend fixed_nets $enable_net
dict for {node iterms} $trunk_inputs {
  if {[llength $iterms]} {
    lappend fixed_nets [drive $node $iterms [$node getName]_out]
  }
}
foreach inst [dict keys $planned] {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $fixed_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach net [$block getNets] {
  if {[string match scan_enable_u_tile_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts "scan enable tree: [llength $trunk_nodes] trunk buffers, [dict size $loads] leaves, [llength $tile_branches] tile drivers"
puts "scan enable tile wires (um): $tile_branches"

# TILE TO TILE
# Nets between tiles cross a channel, where no repeater may stand. Repairs leave them as they are, since a buffer
# legalized into a strip would turn a channel's width into hundreds of microns.
set tile_nets 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set between_tiles 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between_tiles 0
      break
    }
  }
  if {$between_tiles} {
    $net setDoNotTouch 1
    incr tile_nets
  }
}
puts "tile to tile: $tile_nets nets kept from repairs"

# NORTH TIES
# The column buses of row 0 start from zero at the die's north edge, where no row stands. Their pins lie over each
# tile's east half, so each tile gets one tie and a few buffers at the top of the channel east of it (the last
# column's in the top of the east strip), each buffer with one short wire to a run of the pins. From the strips,
# the wires to the middle columns ran 150 to 190 um and left the pins' slew over the tile's limit. Cells in a channel
# stand fixed on the channel's rows, and the channel's blockage gives way around them.
proc channel_slots {x0 x1 count} {
  set taken {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      lappend rows [list $row [$box yMin]]
    }
  }
  set width [[$::db findMaster $::north_driver_cell] getWidth]
  set slots {}
  foreach entry [lsort -integer -decreasing -index 1 $rows] {
    set row [lindex $entry 0]
    set box [$row getBBox]
    for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $width} {
      set free 1
      foreach cell $taken {
        lassign $cell cx0 cy0 cx1 cy1
        if {$cx0 < $x + $width && $cx1 > $x && $cy0 < [$box yMax] && $cy1 > [$box yMin]} {
          set free 0
        }
      }
      if {$free} {
        lappend slots [list $x [$box yMin] [$row getOrient]]
      }
      if {[llength $slots] == $count} {
        return $slots
      }
    }
  }
  error "north ties: only [llength $slots] of $count places in the channel from $x0 to $x1"
}

proc channel_cell {master name slot} {
  lassign $slot x y orient
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# Each blockage that a fixed cell stands under is cut into the pieces around the cell.
proc clear_blockages {cells} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set hit 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      set cx0 [$cell_box xMin]
      set cy0 [$cell_box yMin]
      set cx1 [$cell_box xMax]
      set cy1 [$cell_box yMax]
      set next {}
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$cx1 <= $px0 || $cx0 >= $px1 || $cy1 <= $py0 || $cy0 >= $py1} {
          lappend next $piece
          continue
        }
        set hit 1
        if {$cy0 > $py0} {
          lappend next [list $px0 $py0 $px1 $cy0]
        }
        if {$cy1 < $py1} {
          lappend next [list $px0 $cy1 $px1 $py1]
        }
        set low [expr {max($py0, $cy0)}]
        set high [expr {min($py1, $cy1)}]
        if {$cx0 > $px0} {
          lappend next [list $px0 $low $cx0 $high]
        }
        if {$cx1 < $px1} {
          lappend next [list $cx1 $low $px1 $high]
        }
      }
      set pieces $next
    }
    if {$hit} {
      odb::dbBlockage_destroy $blockage
      foreach piece $pieces {
        odb::dbBlockage_create $::block {*}$piece
      }
    }
  }
}

set channel_ties {}
for {set column 0} {$column < $array_columns} {incr column} {
  set tile [dict get $tiles 0 $column]
  set iterms {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {![string match north_unload_data* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend iterms [list $iterm [[$iterm getBBox] xMin]]
      }
    }
  }
  set iterms [lmap pair [lsort -integer -index 1 $iterms] { lindex $pair 0 }]
  set run_pins [dict get $north_pins_per_driver $column]
  set runs [expr {int(ceil([llength $iterms] / double($run_pins)))}]
  if {$column < $array_columns - 1} {
    set channel_x1 [expr {round([column_left [expr {$column + 1}]] * $dbu)}]
    set slots [channel_slots [expr {$channel_x1 - round($channel * $dbu)}] $channel_x1 [expr {$runs + 1}]]
    set tie [channel_cell $north_tie_cell north_tie_c$column [lindex $slots 0]]
    lappend channel_ties $tie
  } else {
    set x $east_line
    set y [expr {$core_y1 - $channel / 2}]
    set tie [tree_cell $north_tie_cell north_tie_c$column $x $y]
  }
  set zero [odb::dbNet_create $block north_zero_c$column]
  [$tie findITerm L] connect $zero
  for {set run 0} {$run < $runs} {incr run} {
    set name north_zero_driver_c${column}_$run
    if {$column < $array_columns - 1} {
      set driver [channel_cell $north_driver_cell $name [lindex $slots [expr {$run + 1}]]]
      lappend channel_ties $driver
    } else {
      set driver [tree_cell $north_driver_cell $name [expr {$x + ($run % 4 - 1.5) * 2.16}] \
        [expr {$y - (1 + $run / 4) * 1.08}]]
    }
    [$driver findITerm A] connect $zero
    set net [odb::dbNet_create $block north_zero_c${column}_$run]
    [$driver findITerm Y] connect $net
    foreach iterm [lrange $iterms [expr {$run * $run_pins}] [expr {($run + 1) * $run_pins - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets north_zero_c${column}_$run]
  }
  set_dont_touch [get_cells north_tie_c$column]
  set_dont_touch [get_nets north_zero_c$column]
}
clear_blockages $channel_ties
puts "north ties: [llength $channel_ties] cells in the channels"

# REGIONS
# Global placement keeps each block's cells in its box, and keeps all other cells out of the boxes.
set groups [dict create]
dict for {owner box} $boxes {
  set region [odb::dbRegion_create $block $owner]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}]
  dict set groups $owner [odb::dbGroup_create $region $owner]
}
dict for {inst owner} $block_of {
  [dict get $groups $owner] addInst $inst
}
set record [open $reports/blocks.txt w]
dict for {owner box} $boxes {
  lassign $box x0 y0 x1 y1
  set area [dict get $block_area $owner]
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts $record [format "%-14s %8.2f %8.2f %8.2f %8.2f  cells %7.1f um2  use %.2f" $owner $x0 $y0 $x1 $y1 $area \
    [expr {$box_area > 0 ? $area / $box_area : 0}]]
}
close $record
puts "blocks: $loose_count cells of no strip, [llength $loose] of them unconnected and put in the west strip's middle"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The boxes serve global placement alone. Buffers that later repairs add join no group, and legalization must be
# free to place them in any strip.
dict for {owner group} $groups {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# The trunk and the tile drivers go back to their planned places, for the legalizer to settle.
dict for {inst place} $planned {
  lassign $place x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
