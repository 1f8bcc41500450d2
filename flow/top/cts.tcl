# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The top's clock, as the implementation plan states it ("Clock tree"): a root beside the clock port, a feed along the
# middle row channel to the centre of the tiles' H-tree, the H-tree to the sixteen tiles' clock pins, and from the
# H-tree's root net one trunk to the middle of each strip. The tree builder then builds each strip's tree from its
# trunk's last cell with the named buffers, and the script balances the strips' registers and gates against the
# tiles' registers, the tiles' own insertion from their timing views included. Every cell above the strips' trees is
# placed here, and its wires are routed on named layers in corridors that the route stages lay down.
set db [ord::get_db]
set tech [$db getTech]
source flow/top/clock_corridors.tcl
proc um {value} {
  expr {$value / double($::dbu)}
}

# CHANNELS
# The tree's buffers may stand in the channels, beside the tiles' clock pins, and nothing else may. The channels'
# blockages come off for the tree and go back behind it, with gaps for its buffers as for the taps.
set channel_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
proc row_channel {row} {
  expr {[um [[dict get $::tile_boxes $row 0] yMin]] - $::channel / 2}
}
proc column_channel {column} {
  expr {[um [[dict get $::tile_boxes 0 $column] xMin]] - $::channel / 2}
}
proc driver_x {column} {
  expr {[um [[[dict get $::tile_pins 0 $column] getBBox] xMin]] - $::channel / 2}
}
set core [$block getCoreArea]
set array_x0 [um [[dict get $tile_boxes 0 0] xMin]]
set array_x1 [um [[dict get $tile_boxes 0 3] xMax]]
set array_y0 [um [[dict get $tile_boxes 3 0] yMin]]
set array_y1 [um [[dict get $tile_boxes 0 0] yMax]]
set strip_middles [dict create \
  west [list [dict get $strip_axes west] [row_channel 1]] \
  east [list [dict get $strip_axes east] [row_channel 1]] \
  south [list [column_channel 2] [dict get $strip_axes south]]]

# PLACES FOR CLOCK CELLS
# Each cell goes to the site nearest the point asked that is clear of taps, of other fixed cells and of the clock
# cells placed before it, and the H-tree's cells put the pin where their run starts or ends on the point. Logic cells
# in the way are moved aside by the legalizer once the tree is built, so that the tree stands where the plan puts it.
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc fits {x0 y0 x1 y1 {outside 0}} {
  if {$outside} {
    foreach box $::blocked {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
        return 0
      }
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
proc clock_cell {master name x y {outside 0} {pin ""}} {
  set master [$::db findMaster $master]
  set width [$master getWidth]
  set offset [expr {$width / 2}]
  if {$pin ne ""} {
    set box [[$master findMTerm $pin] getBBox]
    set offset [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {round($x * $::dbu) - $offset}]
  set y [expr {round($y * $::dbu)}]
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x + $width < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend rows [list [expr {abs($centre - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance row
    if {$distance > 10 * 270} {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set inside [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set start [expr {[$box xMin] + (($inside - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step <= 200} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
          continue
        }
        if {[fits $left [$box yMin] [expr {$left + $width}] [$box yMax] $outside]} {
          set inst [odb::dbInst_create $::block $master $name]
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus FIRM
          lappend ::taken [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
          return $inst
        }
      }
    }
  }
  error "clock tree: no room for $name near ([um $x], [um $y])"
}
# A clock cell's output: a buffer's Y, or a gate's GCLK.
proc clock_output {inst} {
  set pin [$inst findITerm Y]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm GCLK]
  }
  return $pin
}
proc clock_input {inst} {
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK]
  }
  return $pin
}
proc clock_net {driver name loads} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [clock_output $driver] connect $net
  foreach iterm $loads {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  $net setDoNotTouch 1
  return $net
}

# ROOT AND FEED
# The root stands beside the clock port. The feed runs east along the middle row channel to the H-tree's root, halfway
# between the drivers of columns 0 and 3, through cells spaced evenly along it.
set clock_port [$block findBTerm $scan_clock]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [um [$port_box xMax]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set middle_x [expr {([driver_x 0] + [driver_x 3]) / 2}]
set middle_y [row_channel 1]

# The H-tree's runs along the row channels keep clear of the channels' M6 straps, and each level's cells stand at the
# run's line plus or minus the pitch, so that the legs up and down from a run are as long as each other.
lassign [split $clock_structure_layers -] lower_layer
set channel_straps [strap_boxes [$tech findLayer $lower_layer]]
proc run_line {y} {
  set x0 [expr {round(([driver_x 0] - 1.0) * $::dbu)}]
  set x1 [expr {round(([driver_x 3] + 1.0) * $::dbu)}]
  um [free_line $::channel_straps x [expr {round($y * $::dbu)}] $x0 $x1]
}
set middle_y [run_line $middle_y]
set root [clock_cell $clock_root_cell clock_root [expr {$port_x + $clock_root_offset}] $port_y]
[$root findITerm A] connect $clock_net
set previous $root
set feed_cells [llength $clock_feed_cells]
set index 0
foreach master $clock_feed_cells {
  set x [expr {$port_x + ($middle_x - $port_x) * ($index + 1) / double($feed_cells + 1)}]
  set cell [clock_cell $master clock_feed_$index $x $middle_y]
  clock_net $previous [$previous getName]_out [list [$cell findITerm A]]
  set previous $cell
  incr index
}
set feed_end $previous
# Cells ahead of the H-tree's root, behind the point where the trunks leave the feed, delay the tiles alone.
set index 0
foreach master $tile_clock_delay_cells {
  set cell [clock_cell $master tile_clock_delay_$index [expr {$middle_x - 2.16 * ($index + 1)}] $middle_y]
  clock_net $previous [$previous getName]_out [list [$cell findITerm A]]
  set previous $cell
  incr index
}
set tile_root [clock_cell $tile_clock_cell tile_clock_root $middle_x $middle_y 0 Y]
clock_net $previous [$previous getName]_out [list [$tile_root findITerm A]]

# TILE CLOCK BRANCHES
# The H-tree: from its root a branch west and east to the points halfway between the drivers of columns 0 and 1 and of
# columns 2 and 3, one north and one south from each of these, and from there a driver beside each of the four
# nearest tiles' pins, half a tile pitch above or below the quarter's channel. The clock pins sit on the tiles' west
# edges at the same height in every tile, so these points lie over the tiles, on the row channels, each driver stands
# as far from its pin as the others, and every way from the root to a pin has the same length.
set crossings {}
foreach side {west east} column {1 3} {
  set x [expr {([driver_x [expr {$column - 1}]] + [driver_x $column]) / 2}]
  set crossing [clock_cell $tile_clock_cell tile_clock_$side $x $middle_y 0 A]
  set quarters {}
  foreach half {north south} row {0 2} {
    set quarter_y [run_line [expr {$middle_y + ($row == 0 ? $pitch : -$pitch)}]]
    set quarter [clock_cell $tile_clock_cell tile_clock_${side}_$half $x $quarter_y 0 Y]
    set drivers {}
    foreach tile_row [list $row [expr {$row + 1}]] {
      foreach tile_column [list [expr {$column - 1}] $column] {
        set pin [dict get $tile_pins $tile_row $tile_column]
        set name tile_clock_r${tile_row}_c$tile_column
        set driver_y [expr {$quarter_y + ($tile_row == $row ? $pitch : -$pitch) / 2}]
        set driver [clock_cell $tile_clock_leaf_cell $name [driver_x $tile_column] $driver_y 0 A]
        clock_net $driver ${name}_pin [list $pin]
        lappend drivers [$driver findITerm A]
      }
    }
    clock_net $quarter tile_clock_${side}_${half}_out $drivers
    lappend quarters [$quarter findITerm A]
  }
  clock_net $crossing tile_clock_${side}_out $quarters
  lappend crossings [$crossing findITerm A]
}

# STRIP TRUNKS
# Each trunk leaves the H-tree's root net beside the cell named in the settings and runs to its strip's middle through
# the points listed, one cell at each; the last cell stands at the strip's middle and drives the strip's tree.
set root_loads $crossings
set trunk_ends [dict create]
foreach {strip start points} $strip_trunks {
  if {[llength $start] == 2} {
    lassign $start x y
  } else {
    set start_box [[$block findInst $start] getBBox]
    set x [um [expr {([$start_box xMin] + [$start_box xMax]) / 2}]]
    set y [um [expr {([$start_box yMin] + [$start_box yMax]) / 2}]]
  }
  set first [clock_cell $strip_trunk_cell strip_clock_${strip}_0 $x $y]
  lappend root_loads [$first findITerm A]
  set previous $first
  set index 1
  foreach point [concat $points [list [dict get $strip_middles $strip]]] {
    lassign $point x y
    set cell [clock_cell $strip_trunk_cell strip_clock_${strip}_$index $x $y]
    clock_net $previous [$previous getName]_out [list [$cell findITerm A]]
    set previous $cell
    incr index
  }
  dict set trunk_ends $strip $previous

  # Along the strip the head drives two branch cells level with the row channels (west, east) or column channels
  # (south) of the array's halves, and each drives two taps level with the middles of the rows or columns, so that
  # every tap is as far from the head as the others.
  lassign [dict get $strip_middles $strip] middle_x middle_y
  set branch_cells {}
  set strip_taps {}
  foreach half {0 1} {
    if {$strip eq "south"} {
      set branch_point [list [column_channel [expr {2 * $half + 1}]] $middle_y]
      set tap_points {}
      foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        lappend tap_points [list [expr {[um [[dict get $tile_boxes 0 $column] xMin]] + $tile_side / 2}] $middle_y]
      }
    } else {
      set branch_point [list $middle_x [row_channel [expr {2 * $half}]]]
      set tap_points {}
      foreach row [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        lappend tap_points [list $middle_x [expr {[um [[dict get $tile_boxes $row 0] yMin]] + $tile_side / 2}]]
      }
    }
    set branch [clock_cell $strip_trunk_cell strip_clock_${strip}_branch_$half {*}$branch_point]
    lappend branch_cells [$branch findITerm A]
    set taps {}
    foreach point $tap_points {
      set tap [clock_cell $strip_tap_cell strip_clock_${strip}_tap_[llength $strip_taps] {*}$point]
      lappend strip_taps $tap
      lappend taps [$tap findITerm A]
    }
    clock_net $branch [$branch getName]_out $taps
  }
  clock_net $previous [$previous getName]_out $branch_cells
  dict set tap_cells $strip $strip_taps
}
clock_net $tile_root tile_clock_root_out $crossings
set feed_net [[$feed_end findITerm Y] getNet]
$feed_net setDoNotTouch 0
foreach iterm [lrange $root_loads [llength $crossings] end] {
  $iterm connect $feed_net
}
$feed_net setDoNotTouch 1

# STRIP SINKS
# Every other pin on the clock port's net goes to its strip's trunk: by the block it belongs to, or, for the top's
# own cells such as the chains' lockup latches, by the nearest strip.
set moved [dict create west {} east {} south {}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_(west|east|south)\.} $name -> strip]} {
  } else {
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set distances [list [list west [expr {abs($x - [lindex [dict get $strip_middles west] 0])}]] \
      [list east [expr {abs($x - [lindex [dict get $strip_middles east] 0])}]] \
      [list south [expr {abs($y - [lindex [dict get $strip_middles south] 1])}]]]
    set strip [lindex [lsort -real -index 1 $distances] 0 0]
  }
  dict lappend moved $strip $iterm
}
# Each clock pin goes to its strip's nearest tap. The builder builds a tree from each tap to its gates and to one more
# cell beside the tap, a free head, which takes the registers that no gate clocks; so those registers stand one
# branch below the tap, as the gated ones do. The builder then builds a tree below each gate and free head.
set tree_nets {}
dict for {strip taps} $tap_cells {
  set gate_count 0
  set free_count 0
  foreach tap $taps {
    set box [$tap getBBox]
    dict set tap_pins [$tap getName] gates {}
    dict set tap_pins [$tap getName] free {}
  }
  foreach iterm [dict get $moved $strip] {
    set box [[$iterm getInst] getBBox]
    set best ""
    foreach tap $taps {
      set tap_box [$tap getBBox]
      if {$strip eq "south"} {
        set distance [expr {abs([$box xMin] - [$tap_box xMin])}]
      } else {
        set distance [expr {abs([$box yMin] - [$tap_box yMin])}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "free"}]
    dict with tap_pins [$best getName] {
      lappend $kind $iterm
    }
  }
  foreach tap $taps {
    set box [$tap getBBox]
    set free_head [clock_cell $strip_free_cell [$tap getName]_free [um [$box xMin]] [um [$box yMin]] 1]
    set gate_pins [dict get $tap_pins [$tap getName] gates]
    set free_pins [dict get $tap_pins [$tap getName] free]
    set net [clock_net $tap [$tap getName]_tree [concat $gate_pins [list [clock_input $free_head]]]]
    $net setDoNotTouch 0
    lappend tree_nets $net
    set net [clock_net $free_head [$free_head getName]_tree $free_pins]
    $net setDoNotTouch 0
    lappend tree_nets $net
    incr gate_count [llength $gate_pins]
    incr free_count [llength $free_pins]
  }
  puts "clock tree: the $strip strip's taps take $gate_count gates and their free heads $free_count other clock pins"
}
foreach inst [$block getInsts] {
  if {[string match tile_clock_* [$inst getName]] || [string match strip_clock_* [$inst getName]] \
      || [string match clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# STRUCTURE NETS
create_ndr -name clock_structure {*}[concat {*}[lmap {key value} $clock_structure_rule {list -$key $value}]]
foreach net [clock_structure_nets] {
  assign_ndr -ndr clock_structure -net [$net getName]
}
if {[info commands keep_clock_structure_high] ne ""} {
  keep_clock_structure_high
}

# GATED BRANCHES
# The builder builds a tree on each net that it is given, and a gate's output net is one.
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend nets $output {*}[gated_nets $output]
    }
  }
  return $nets
}
set gate_nets {}
foreach net $tree_nets {
  lappend gate_nets {*}[gated_nets $net]
}
puts "clock tree: [llength $gate_nets] gated nets in the strips"

# CLOCK TREE
clock_tree_synthesis -clk_nets [lsort -unique [lmap net [concat $tree_nets $gate_nets] {$net getName}]] -buf_list $strip_clock_cells \
  -max_skew $clock_max_skew
set ::clock_tree_built 1

# BALANCE
# The aim is the mean clock arrival at the tiles' registers: each tile's clock pin, plus the mean of the shortest and
# the longest way to a register inside it, which the tile's slow timing view gives at the pin's slew. The strips'
# registers that no gate clocks come level with it by cells added at the end of their trunk; then each gate takes
# its clock from the net of its branch whose arrival brings its registers level with the aim, less any offset that
# the settings give its group.
estimate_parasitics -placement
proc insertion_table {lib kind} {
  set file [open $lib]
  set text [read $file]
  close $file
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$at < 0} {
    error "clock tree: $lib gives no $kind clock tree path"
  }
  set open [string first "cell_rise(" $text $at]
  set close [string first ")" $text $open]
  set template [string range $text [expr {$open + 10}] [expr {$close - 1}]]
  set values [string range $text [expr {[string first "values(\"" $text $close] + 8}] end]
  set values [string range $values 0 [expr {[string first "\"" $values] - 1}]]
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0} {
    error "clock tree: $lib has no template $template"
  }
  set index [string range $text [expr {[string first "index_1(\"" $text $at] + 9}] end]
  set index [string range $index 0 [expr {[string first "\"" $index] - 1}]]
  list [split $index ,] [split $values ,]
}
proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $index [expr {$i + 1}]] || $i == $last - 1} {
      set x0 [lindex $index $i]
      set x1 [lindex $index [expr {$i + 1}]]
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
    }
  }
}
set tile_lib [lindex $::env(PNR_LIBS) end]
set shortest [insertion_table $tile_lib min]
set longest [insertion_table $tile_lib max]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
proc arrival {pin} {
  expr {[get_property $pin arrival_max_rise] * $::to_ps}
}
proc pin_slew {pin} {
  if {[catch {get_property $pin slew_max_rise} slew]} {
    return 40.0
  }
  expr {$slew * $::to_ps}
}
proc tile_aim {} {
  set sum 0.0
  dict for {row columns} $::tile_pins {
    dict for {column iterm} $columns {
      set pin [get_pins [[$iterm getInst] getName]/clk]
      set slew [pin_slew $pin]
      set sum [expr {$sum + [arrival $pin] + ([interpolate $::shortest $slew] + [interpolate $::longest $slew]) / 2}]
    }
  }
  expr {$sum / 16}
}

# The strip's tree below a net: its register clock pins and its gates, through the tree's buffers.
proc tree_below {net} {
  set sinks {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match strip_clock_*_free [$inst getName]]} {
      lappend gates $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lassign [tree_below [[$inst findITerm Y] getNet]] more_sinks more_gates
      lappend sinks {*}$more_sinks
      lappend gates {*}$more_gates
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  list $sinks $gates
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  expr {[llength $pins] ? $sum / [llength $pins] : 0.0}
}
proc spread {pins} {
  set values [lmap pin $pins {arrival $pin}]
  if {![llength $values]} {
    return {0 0}
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set aim [tile_aim]
puts "clock tree: aim [format %.1f $aim] ps, the mean arrival at the tiles' registers at SS"

# A cell of the named kind ahead of a cell's input, or behind a gate's output, beside it.
proc add_before {inst master name} {
  set input [$inst findITerm A]
  set upstream [$input getNet]
  set box [$inst getBBox]
  set cell [clock_cell $master $name [um [$box xMin]] [um [$box yMin]] 1]
  foreach object [list $inst $upstream] {
    $object setDoNotTouch 0
  }
  [$cell findITerm A] connect $upstream
  $input disconnect
  clock_net $cell ${name}_out [list $input]
  foreach object [list $inst $upstream $cell] {
    $object setDoNotTouch 1
  }
}
proc branch_output {gate} {
  set pin [$gate findITerm GCLK]
  if {$pin eq "NULL"} {
    set pin [$gate findITerm Y]
  }
  return $pin
}
proc add_behind {gate master name} {
  set net [[branch_output $gate] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set box [$gate getBBox]
  set cell [clock_cell $master $name [um [$box xMin]] [um [$box yMin]] 1]
  [$cell findITerm A] connect $net
  set padded [clock_net $cell ${name}_out $loads]
  $padded setDoNotTouch 0
  $cell setDoNotTouch 1
}
proc gated_registers {gate} {
  lindex [tree_below [[branch_output $gate] getNet]] 0
}

# Branches: every gate's registers, and every free head's, come level with the aim, less the strips' offset and any
# offset that the settings give the branch. Cells ahead of the strip's head lift all its branches by what the
# earliest one lacks; cells behind each branch's own cell add the rest. Each round counts the cells by the delay that
# the last round's cells gave.
proc remove_behind {gate} {
  set net [[branch_output $gate] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match clock_pad_* [[[lindex $loads 0] getInst] getName]]} {
    return 0
  }
  set pad [[lindex $loads 0] getInst]
  set padded [[$pad findITerm Y] getNet]
  set moved {}
  foreach iterm [$padded getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved $iterm
    }
  }
  $pad setDoNotTouch 0
  $padded setDoNotTouch 0
  foreach iterm $moved {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $padded
  return 1
}
proc branch_target {gate} {
  set offset 0.0
  set name [string map {\\ ""} [$gate getName]]
  foreach {pattern ps} $::clock_offsets {
    if {[string match $pattern $name]} {
      set offset $ps
      break
    }
  }
  expr {$::aim + $::strip_aim_offset + $offset}
}
set pads 0
set added 0
set lifted 0
dict for {strip end} $trunk_ends {
  lassign [tree_below [[$end findITerm Y] getNet]] ignored gates
  set branches {}
  foreach gate $gates {
    if {[llength [gated_registers $gate]]} {
      lappend branches $gate
    }
  }
  # The latest branches take their clock one level further up their tap's tree, as long as that keeps them no
  # earlier than the others' middle, so that fewer cells bring the rest level with them.
  set moves 0
  foreach round [lrange {1 2 3} 0 [expr {$clock_move_rounds - 1}]] {
    set arrivals [lmap gate $branches {mean_arrival [gated_registers $gate]}]
    set middle [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set moved_any 0
    foreach gate $branches arrival $arrivals {
      if {$arrival - $middle <= 2 * $clock_pad_tolerance} {
        continue
      }
      set input [expr {[$gate findITerm CLK] ne "NULL" ? [$gate findITerm CLK] : [$gate findITerm A]}]
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
      }
      set upstream [[[$driver getInst] findITerm A] getNet]
      set held [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $input disconnect
      $input connect $upstream
      $gate setDoNotTouch $held
      incr moves
      set moved_any 1
    }
    if {!$moved_any} {
      break
    }
    estimate_parasitics -placement
  }
  set lacking [expr {[tcl::mathfunc::min {*}[lmap gate $branches {expr {[branch_target $gate] - [mean_arrival [gated_registers $gate]]}}]] + $clock_pad_tolerance}]
  # The lift takes the slow cells of little power, the slowest first, while a whole one is lacking, then the last
  # kind while that brings the branches nearer their aims.
  set head_count 0
  set ladder {}
  foreach {master step} $clock_lift_cells {
    lappend ladder $master $step 1
  }
  foreach {master step whole} [concat $ladder [list {*}$clock_lift_last 0]] {
    while {($whole ? $lacking > $step : $lacking > $step / 2) && $head_count < 40} {
      add_before $end $master [$end getName]_delay_[incr added]
      estimate_parasitics -placement
      set now [expr {[tcl::mathfunc::min {*}[lmap gate $branches {expr {[branch_target $gate] - [mean_arrival [gated_registers $gate]]}}]] + $clock_pad_tolerance}]
      set step [expr {max(1.0, $lacking - $now)}]
      set lacking $now
      incr head_count
    }
  }
  # A free head's registers take their clock at its full rate, so what they lack of a whole slow cell is made up
  # ahead of the free head by slow cells of little power, the slowest first, as for the heads, before any pads go
  # behind it.
  foreach gate $branches {
    if {![string match strip_clock_*_free [$gate getName]]} {
      continue
    }
    set lack [expr {[branch_target $gate] - [mean_arrival [gated_registers $gate]] - $clock_pad_tolerance}]
    foreach {master step whole} [concat $ladder [list {*}$clock_lift_last 0]] {
      while {($whole ? $lack > $step : $lack > $step / 2) && $lifted < 200} {
        add_before $gate $master [$gate getName]_delay_[incr added]
        estimate_parasitics -placement
        set now [expr {[branch_target $gate] - [mean_arrival [gated_registers $gate]] - $clock_pad_tolerance}]
        set step [expr {max(1.0, $lack - $now)}]
        set lack $now
        incr lifted
      }
    }
  }
  set step $clock_pad_step
  set steps [dict create]
  foreach round {1 2 3 4} {
    set before [dict create]
    foreach gate $branches {
      set arrival [mean_arrival [gated_registers $gate]]
      dict set before $gate $arrival
      set gate_step [expr {[dict exists $steps $gate] ? [dict get $steps $gate] : $step}]
      set lack [expr {[branch_target $gate] - $arrival}]
      if {$lack > $clock_pad_tolerance} {
        set count [expr {int(floor(($lack - $clock_pad_tolerance) / $gate_step + 0.5))}]
      } elseif {$lack < -$clock_pad_tolerance} {
        set count [expr {-int(floor((-$lack - $clock_pad_tolerance) / $gate_step + 0.5))}]
      } else {
        set count 0
      }
      for {set index 0} {$index < $count} {incr index} {
        add_behind $gate $clock_pad_cell clock_pad_[incr pads]
      }
      for {set index 0} {$index > $count} {incr index -1} {
        remove_behind $gate
      }
      dict set changed $gate $count
    }
    estimate_parasitics -placement
    foreach gate $branches {
      set count [dict get $changed $gate]
      if {$count != 0} {
        set moved [expr {([mean_arrival [gated_registers $gate]] - [dict get $before $gate]) / $count}]
        if {$moved > 1.0} {
          dict set steps $gate $moved
        }
      }
    }
  }
  set lacks [lmap gate $branches {expr {[branch_target $gate] - [mean_arrival [gated_registers $gate]]}}]
  puts "clock tree: $strip strip, $moves branches taken up a level, $head_count cells ahead of the head; branches from [format %.1f [expr {-[tcl::mathfunc::max {*}$lacks]}]]\
    to [format %.1f [expr {-[tcl::mathfunc::min {*}$lacks]}]] ps of their aims"
}
set pads 0
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    incr pads
  }
}
puts "clock tree: $pads cells behind branches, [expr {$added - $lifted}] ahead of heads, $lifted ahead of free heads"

# The result by strip, with and without gates
set balance [open $reports/$stage.balance.txt w]
puts $balance "aim [format %.1f $aim] ps: mean arrival at the tiles' registers, slow corner, placement estimates"
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clock_|tile_clock_|strip_clock_)} [$inst getName]]} {
    lappend clock_cells [$inst getName]
  }
}
foreach name [lsort -dictionary $clock_cells] {
  set inst [$block findInst $name]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins $name/[[[clock_output $inst] getMTerm] getName]]
  puts $balance "cell $name [[[$block findInst $name] getMaster] getName] arrival [format %.1f [arrival $pin]] slew\
    [format %.1f [pin_slew $pin]]"
}
dict for {strip end} $trunk_ends {
  lassign [tree_below [[$end findITerm Y] getNet]] sinks gates
  lassign [spread $sinks] low high
  puts $balance "$strip ungated [llength $sinks] mean [format %.1f [mean_arrival $sinks]] from [format %.1f $low]\
    to [format %.1f $high]"
  foreach gate $gates {
    set gated [gated_registers $gate]
    lassign [spread $gated] low high
    puts $balance "$strip gate [$gate getName] [llength $gated] mean [format %.1f [mean_arrival $gated]] from\
      [format %.1f $low] to [format %.1f $high]"
  }
}
close $balance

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
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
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
