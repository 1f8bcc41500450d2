# STRUCTURE NETS
# The feed, the H-tree and the strips' trunks, by the settings' name patterns; the delay cells behind gates are local.
proc clock_structure_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    foreach pattern $::clock_structure_nets {
      if {[string match $pattern [$net getName]] && ![string match clock_pad_* [$net getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# CORRIDORS
# Each structure net is routed in corridors that the flow lays down in place of the global router's guides: along
# the row channel or strip that its driver stands in, on the lower of the structure layers, and from there straight
# to each load on the upper one, with a stack of all layers at every pin. The H-tree's cells stand at the points that
# halve its branches, so every way from its root to a tile's pin is as long as the others by construction.
proc crosses_tile {y x0 x1} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$y > [$box yMin] && $y < [$box yMax] && min($x0, $x1) < [$box xMax] && max($x0, $x1) > [$box xMin]} {
      return 1
    }
  }
  return 0
}
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc snap_box {x0 y0 x1 y1} {
  set grid $::corridor_grid
  set x0 [expr {int(floor(double(min($x0, $x1)) / $grid)) * $grid}]
  set y0 [expr {int(floor(double(min($y0, $y1)) / $grid)) * $grid}]
  set x1 [expr {int(ceil(double(max($x0, $x1)) / $grid)) * $grid}]
  set y1 [expr {int(ceil(double(max($y0, $y1)) / $grid)) * $grid}]
  if {$x1 == $x0} {
    incr x1 $grid
  }
  if {$y1 == $y0} {
    incr y1 $grid
  }
  list $x0 $y0 $x1 $y1
}
proc corridor {net layer via_layer x0 y0 x1 y1 {term 0}} {
  set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}[snap_box $x0 $y0 $x1 $y1]] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}
proc pin_stack {net x0 y0 x1 y1} {
  set routing {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$::corridor_upper getRoutingLevel]} {
      lappend routing $layer
    }
  }
  for {set index 0} {$index < [llength $routing]} {incr index} {
    set layer [lindex $routing $index]
    set via [lindex $routing [expr {min($index + 1, [llength $routing] - 1)}]]
    corridor $net $layer $via $x0 $y0 $x1 $y1 1
  }
}
# Supply straps on a layer, which corridors keep clear of
proc strap_boxes {layer} {
  set boxes {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
          continue
        }
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}
proc clear_of {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}
# The nearest line to the one asked, up to the reach, whose corridor holds no strap
proc free_line {boxes along at from to} {
  set half [expr {round(($::corridor_width / 2 + $::corridor_clearance) * $::dbu)}]
  set step [expr {round(0.024 * $::dbu)}]
  set reach [expr {round($::corridor_reach * $::dbu)}]
  for {set offset 0} {$offset <= $reach} {incr offset $step} {
    foreach sign {1 -1} {
      set line [expr {$at + $sign * $offset}]
      if {$along eq "x"} {
        set clear [clear_of $boxes $from [expr {$line - $half}] $to [expr {$line + $half}]]
      } else {
        set clear [clear_of $boxes [expr {$line - $half}] $from [expr {$line + $half}] $to]
      }
      if {$clear} {
        return $line
      }
    }
  }
  return $at
}

proc lay_clock_corridors {report} {
  set ::tech [[ord::get_db] getTech]
  lassign [split $::clock_structure_layers -] lower upper
  set ::corridor_lower [$::tech findLayer $lower]
  set ::corridor_upper [$::tech findLayer $upper]
  set ::corridor_grid [lindex [[$::block getGCellGrid] getGridX] 1]
  set half [expr {round($::corridor_width * $::dbu / 2)}]
  set lower_straps [strap_boxes $::corridor_lower]
  set upper_straps [strap_boxes $::corridor_upper]
  set file [open $report w]
  puts $file "net\tload\tcorridor_um"
  foreach net [clock_structure_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_point $driver] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }

    # Level of the run along a channel: the driver's own, unless that crosses a tile; then moved clear of straps
    set xs [list $driver_x]
    set ys {}
    foreach iterm $loads {
      lassign [pin_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set level $driver_y
    foreach y [concat [list $driver_y] $ys] {
      if {![crosses_tile $y [expr {$x0 - $half}] [expr {$x1 + $half}]]} {
        set level $y
        break
      }
    }
    set level [free_line $lower_straps x $level [expr {$x0 - $half}] [expr {$x1 + $half}]]

    # Legs across it, one for the driver and one for each load, each moved clear of straps
    set points [list [list $driver_x $driver_y ""]]
    foreach iterm $loads {
      lappend points [concat [pin_point $iterm] [list $iterm]]
    }
    set legs {}
    foreach point $points {
      lassign $point x y iterm
      set leg [free_line $upper_straps y $x [expr {min($y, $level)}] [expr {max($y, $level)}]]
      lappend legs $leg
      pin_stack $net [expr {min($x, $leg) - $half}] [expr {$y - $half}] [expr {max($x, $leg) + $half}] [expr {$y + $half}]
      corridor $net $::corridor_upper $::corridor_upper [expr {$leg - $half}] $y [expr {$leg + $half}] $level
    }
    corridor $net $::corridor_lower $::corridor_lower [expr {[tcl::mathfunc::min {*}$legs] - $half}] \
      [expr {$level - $half}] [expr {[tcl::mathfunc::max {*}$legs] + $half}] [expr {$level + $half}]
    set driver_leg [lindex $legs 0]
    foreach point [lrange $points 1 end] leg [lrange $legs 1 end] {
      lassign $point x y iterm
      set length [expr {(abs($driver_y - $level) + abs($leg - $driver_leg) + abs($y - $level) + abs($x - $leg) \
        + abs($driver_x - $driver_leg)) / double($::dbu)}]
      puts $file "[$net getName]\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t[format %.3f $length]"
    }
  }
  close $file
}

# Length of a structure net's wire along its corridors, in microns, for the routers' bound on it
proc corridor_length {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [pin_point $driver] driver_x driver_y
  set xs [list $driver_x]
  set total 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_point $iterm] x y
      lappend xs $x
      set total [expr {$total + abs($y - $driver_y)}]
    }
  }
  set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  expr {$total / double($::dbu)}
}
