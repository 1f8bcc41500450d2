# ARRAY
proc um {value} {
  expr {$value / double($::dbu)}
}
set core [$block getCoreArea]
set array_x0 [um [$core xMax]]
set array_y0 [um [$core yMax]]
set array_x1 [um [$core xMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set array_x0 [expr {min($array_x0, [um [$box xMin]])}]
    set array_y0 [expr {min($array_y0, [um [$box yMin]])}]
    set array_x1 [expr {max($array_x1, [um [$box xMax]])}]
  }
}
set strip_height [expr {[um [$core yMax]] - [um [$core yMin]]}]
set south_length [expr {$array_x1 - $array_x0}]

# ORDER ALONG THE STRIPS
# Every flop gets its distance along the U of the strips, from the north end of the west strip, south through it,
# east along the south strip and north through the east strip, and a place across the strip. The walk takes short
# bands along the U and crosses each band the other way from the last, so no link leaves its strip.
set band_length 1.08
set walk {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $array_x0} {
    set along [expr {[um [$core yMax]] - $y}]
    set across $x
  } elseif {$x <= $array_x1} {
    set along [expr {$strip_height + $x - $array_x0}]
    set across $y
  } else {
    set along [expr {$strip_height + $south_length + $y - [um [$core yMin]]}]
    set across $x
  }
  set band [expr {int($along / $band_length)}]
  lappend walk [list $inst $band [expr {$band % 2 ? -$across : $across}]]
}
set walk [lmap member [lsort -integer -index 1 [lsort -real -index 2 $walk]] { lindex $member 0 }]

# The strip chains take turns along the walk, so each runs the whole U beside the others.
set chain_count [llength $scan_chains]
set members [dict create]
set position 0
foreach inst $walk {
  dict lappend members [lindex $scan_chains [expr {$position % $chain_count}]] $inst
  incr position
}

# NETS AND PORT BUFFERS
proc new_net {name} {
  odb::dbNet_create $::block $name
}

# The driver of a net that nothing reads any more goes, and so on back while its inputs feed nothing else.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"} }]
    odb::dbInst_destroy $inst
    foreach input [lsearch -all -inline -not $inputs NULL] {
      remove_dead_drivers $input
    }
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [new_net $name]
  }
  return [$bterm getNet]
}

proc port_buffer {name input output x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# CHAINS
set db [ord::get_db]
set clock [[$block findBTerm $scan_clock] getNet]
set order [open $reports/scan_chains.txt w]
foreach chain $scan_chains {
  set flops [dict get $members $chain]

  # Scan in
  set port_net [port_net $scan_in\[$chain\]]
  set pin [[lindex [[$block findBTerm $scan_in\[$chain\]] getBPins] 0] getBBox]
  set previous [new_net scan_in_$chain\_buffered]
  port_buffer scan_in_$chain\_buffer $port_net $previous [$pin xMax] [$pin yMin]

  # Flops, each SI from the one before it
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net [$inst getName]_scan]
    }
    set previous [$output getNet]
    puts $order "$chain [$inst getName]"
  }

  # Lockup latch, open while the clock is low, for half a cycle of hold at whatever follows the port
  set last [lindex $flops end]
  set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$chain]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock
  set latched [new_net scan_lockup_$chain\_q]
  [$latch findITerm Q] connect $latched
  $latch setLocation [[$last getBBox] xMax] [[$last getBBox] yMin]
  $latch setPlacementStatus PLACED

  # Scan out: the port's old driver, a tie from the RTL, goes.
  set out_term [$block findBTerm $scan_out\[$chain\]]
  set port_net [port_net $scan_out\[$chain\]]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_net [new_net scan_out_$chain\_unused]
      $iterm disconnect
      $iterm connect $old_net
      remove_dead_drivers $old_net
      odb::dbNet_destroy $old_net
    }
  }
  set pin [[lindex [$out_term getBPins] 0] getBBox]
  port_buffer scan_out_$chain\_buffer $latched $port_net [expr {[$pin xMin] - 2 * $dbu}] [$pin yMin]
  puts "scan stitch: chain $chain has [llength $flops] flops"
}
close $order
global_connect
