# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# CHANNELS
# The tree's buffers may stand in the channels, beside the tiles' clock pins, and nothing else may. The channels'
# blockages come off for the tree and go back behind it, with gaps for its buffers as for the taps.
set channel_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# TILE CLOCK BRANCHES
# The tiles' clock pins get an H-tree of their own along the channels: a root on the middle row channel, halfway
# between the drivers of columns 0 and 3, a branch west and east to the points halfway between the drivers of
# columns 0 and 1 and of columns 2 and 3, one north and one south from each of these, and from there a driver beside
# each of the four nearest tiles' pins. The clock pins sit on the tiles' west edges, so these points lie over the
# tiles, on the row channels, and every way from the root to a pin has the same length. The tree builder keeps the
# branches as they are and balances the registers of the strips against them, tiles' insertion delays included.
proc um {value} {
  expr {$value / double($::dbu)}
}
set tile_pins [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row column]} {
    dict set tile_pins $row $column [$inst findITerm clk]
    dict set tile_boxes $row $column [$inst getBBox]
  }
}
set tile_side [um [[dict get $tile_boxes 0 0] getDX]]
set pitch [expr {[um [[dict get $tile_boxes 0 1] xMin]] - [um [[dict get $tile_boxes 0 0] xMin]]}]
set channel [expr {$pitch - $tile_side}]
proc column_channel {column} {
  expr {[um [[dict get $::tile_boxes 0 $column] xMin]] - $::channel / 2}
}
proc row_channel {row} {
  expr {[um [[dict get $::tile_boxes $row 0] yMin]] - $::channel / 2}
}

# Each cell goes to the nearest free place on a row at the point asked, clear of the taps.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [$inst getBBox]
  }
}
set taken {}
proc fits {x0 y0 x1 y1} {
  foreach box $::taps {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}
proc branch_cell {master name x y} {
  set master [$::db findMaster $master]
  set width [$master getWidth]
  set x [expr {round($x * $::dbu) - $width / 2}]
  set y [expr {round($y * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set left [expr {$start + $step * $site}]
      if {[fits $left [$box yMin] [expr {$left + $width}] [$box yMax]]} {
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        lappend ::taken [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
        return $inst
      }
    }
  }
  error "clock tree: no room for $name near ([um $x], [um $y])"
}
proc branch_net {driver name loads} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $net setDoNotTouch 1
  return $net
}

set db [ord::get_db]
set clock_net [[$block findBTerm [lindex $scan_clock 0]] getNet]
proc driver_x {column} {
  expr {[um [[[dict get $::tile_pins 0 $column] getBBox] xMin]] - $::channel / 2}
}
set middle_x [expr {([driver_x 0] + [driver_x 3]) / 2}]
set middle_y [row_channel 1]
set root [branch_cell $tile_clock_cell tile_clock_root $middle_x $middle_y]
set crossings {}
foreach side {west east} column {1 3} {
  set x [expr {([driver_x [expr {$column - 1}]] + [driver_x $column]) / 2}]
  set crossing [branch_cell $tile_clock_cell tile_clock_$side $x $middle_y]
  set quarters {}
  foreach half {north south} row {0 2} {
    set quarter [branch_cell $tile_clock_cell tile_clock_${side}_$half $x [row_channel $row]]
    set drivers {}
    foreach tile_row [list $row [expr {$row + 1}]] {
      foreach tile_column [list [expr {$column - 1}] $column] {
        set pin [dict get $tile_pins $tile_row $tile_column]
        set pin_box [$pin getBBox]
        set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set pin_x [um [$pin_box xMin]]
        set name tile_clock_r${tile_row}_c$tile_column
        set driver [branch_cell $tile_clock_leaf_cell $name [expr {$pin_x - $channel / 2}] $pin_y]
        branch_net $driver ${name}_pin [list $pin]
        lappend drivers [$driver findITerm A]
      }
    }
    branch_net $quarter tile_clock_${side}_${half}_out $drivers
    lappend quarters [$quarter findITerm A]
  }
  branch_net $crossing tile_clock_${side}_out $quarters
  lappend crossings [$crossing findITerm A]
}
branch_net $root tile_clock_root_out $crossings
[$root findITerm A] connect $clock_net
foreach inst [$block getInsts] {
  if {[string match tile_clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "clock tree: tile branches from ([format %.2f $middle_x], [format %.2f $middle_y])"

# CLOCK TREE
set_cts_config -skip_nets [concat [get_nets tile_clock_*_out] [get_nets tile_clock_*_pin]]
clock_tree_synthesis -max_skew $clock_max_skew
set ::clock_tree_built 1

# TILE BRANCH DELAY
# The tree builder brings the strips' registers level with the latest register inside the tiles, by the tiles'
# timing views, but the tiles' boundary registers sit early in the tile's own spread, so the lanes from the tiles
# into the strips miss hold. Cells ahead of the branch's root, added once the strips are balanced, move every tile by
# the same step and leave the paths between tiles as they are. Each also widens the array's skew, so the settings
# may name none.
set delay_input [$root findITerm A]
set upstream [$delay_input getNet]
$root setDoNotTouch 0
$delay_input disconnect
set previous $upstream
set index 0
foreach master $tile_clock_delay_cells {
  set cell [branch_cell $master tile_clock_delay_$index [expr {$middle_x - 2.16 * ($index + 1)}] $middle_y]
  [$cell findITerm A] connect $previous
  set previous [odb::dbNet_create $block tile_clock_delay_${index}_out]
  $previous setSigType CLOCK
  [$cell findITerm Y] connect $previous
  $cell setDoNotTouch 1
  incr index
}
$delay_input connect $previous
$root setDoNotTouch 1

# EARLY GATES
# Some registers are written straight from pins and sit behind clock gates, which come late in the tree: the ingress
# records, whose ports count hold from the mean clock arrival with no delay outside, and the force FIFO entries, which
# the column-3 tiles write. Their gates take the clock a few levels further up. That saves most of the hold buffers at
# those pins and costs fewer on the paths that leave the registers, which have the setup to spare.
foreach gate [$block getInsts] {
  foreach {pattern levels} $early_gates {
    if {![string match $pattern [$gate getName]]} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "clock tree: [$gate getName] on [$net getName]"
  }
}

# EARLY LEAVES
# The same for registers that no gate clocks, such as the column capture registers that the row-3 tiles write: a leaf
# buffer that drives only such registers takes its clock the given number of levels further up.
foreach {pattern levels} $early_leaves {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
  }
  set moved 0
  foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    set only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match $pattern [[$iterm getInst] getName]]} {
        set only 0
      }
    }
    set leaf [[$net getFirstOutput] getInst]
    if {!$only || ![string match clkbuf* [$leaf getName]]} {
      continue
    }
    set input [$leaf findITerm A]
    set upstream [$input getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set upstream [[[[$upstream getFirstOutput] getInst] findITerm A] getNet]
    }
    $input disconnect
    $input connect $upstream
    incr moved
  }
  puts "clock tree: $moved leaves of $pattern taken $levels levels up"
}

# The tree's cells now in a channel stay where they are, and the blockages go back around them and around the
# row-0 ties. Any other cell there, such as a tie that the tree's repair moved beside a tile's strap pin, is legalized
# out again below.
set array_box [list [[$block getCoreArea] xMax] [[$block getCoreArea] yMax] 0 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set array_box [list [expr {min([lindex $array_box 0], [$box xMin])}] [expr {min([lindex $array_box 1], [$box yMin])}] \
      [expr {max([lindex $array_box 2], [$box xMax])}] [expr {max([lindex $array_box 3], [$box yMax])}]]
  }
}
lassign $array_box array_x0 array_y0 array_x1 array_y1
set kept {}
set channel_clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $array_x0 || $x >= $array_x1 || $y < $array_y0 || $y >= $array_y1} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match north_* [$inst getName]]} {
    lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {$clock_cell} {
    lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setPlacementStatus FIRM
    incr channel_clock_cells
  }
}

# Each blockage goes back in pieces between the kept cells of its rows.
proc restore_channel {x0 y0 x1 y1} {
  set pieces [list [list $x0 $y0 $x1 $y1]]
  foreach cell $::kept {
    lassign $cell cx0 cy0 cx1 cy1
    set next {}
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$cx1 <= $px0 || $cx0 >= $px1 || $cy1 <= $py0 || $cy0 >= $py1} {
        lappend next $piece
        continue
      }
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
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    odb::dbBlockage_create $::block $px0 $py0 $px1 $py1
  }
}
foreach box $channel_boxes {
  restore_channel {*}$box
}
puts "clock tree: $channel_clock_cells cells in the channels"

# REPAIR
# The ends that miss hold are sorted by class first, since setup repair mends some of them too.
estimate_parasitics -placement
read_constraints
source flow/hold_classes.tcl
report_hold_classes $reports/$stage.hold_classes.txt
repair_design
# Hold is mended before setup as well as after it: setup repair also mends the hold misses that it meets, with the
# ordinary buffers, and left 558 BUFx2 and BUFx4 on hold paths when it ran first.
source flow/hold_repair.tcl
repair_hold_with $hold_cells $hold_margin
repair_timing -setup
repair_hold_with $hold_cells $hold_margin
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
