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

# CLOCK BRANCHES
# The flops behind one clock gate share a branch of the tree, and the others of a strip share its free branch. Flops
# on different branches differ in clock arrival by more than a link's own delay, so each chain takes the branches one
# after the other, each in the order of the walk, with a lockup latch wherever it passes from one to the next. The
# branches go to the chains in the order of the walk, each to the chain that holds the fewest flops so far, so every
# chain still runs the whole U.
proc clock_branch {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  set strip other
  foreach {name prefix} $::strip_blocks {
    if {[string match $prefix.* [$inst getName]]} {
      set strip $name
    }
  }
  return free_$strip
}
set branches [dict create]
set position 0
foreach inst $walk {
  dict lappend branches [clock_branch $inst] [list $position $inst]
  incr position
}
set branch_order {}
dict for {branch flops} $branches {
  lappend branch_order [list [lindex $flops [expr {[llength $flops] / 2}] 0] $branch]
}
set members [dict create]
set counts [dict create]
foreach chain $scan_chains {
  dict set members $chain {}
  dict set counts $chain 0
}
foreach entry [lsort -integer -index 0 $branch_order] {
  set branch [lindex $entry 1]
  set chain [lindex $scan_chains 0]
  foreach candidate $scan_chains {
    if {[dict get $counts $candidate] < [dict get $counts $chain]} {
      set chain $candidate
    }
  }
  set flops [lmap flop [dict get $branches $branch] { lindex $flop 1 }]
  dict lappend members $chain [list $branch $flops]
  dict incr counts $chain [llength $flops]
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

# LOCKUP LATCHES
# Each is open while the clock is low and stands beside the flop that feeds it. Between branches it takes that
# flop's clock, so its own hold is met on one branch.
proc lockup_latch {name input beside clock} {
  set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_master] $name]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect $clock
  set output [new_net $name\_q]
  [$latch findITerm Q] connect $output
  $latch setLocation [[$beside getBBox] xMax] [[$beside getBBox] yMin]
  $latch setPlacementStatus PLACED
  return $output
}

# CHAINS
set db [ord::get_db]
set clock [[$block findBTerm $scan_clock] getNet]
set order [open $reports/scan_chains.txt w]
foreach chain $scan_chains {

  # Scan in
  set port_net [port_net $scan_in\[$chain\]]
  set pin [[lindex [[$block findBTerm $scan_in\[$chain\]] getBPins] 0] getBBox]
  set previous [new_net scan_in_$chain\_buffered]
  port_buffer scan_in_$chain\_buffer $port_net $previous [$pin xMax] [$pin yMin]

  # Flops, each SI from the one before it, and a lockup latch behind each branch
  set flop_count 0
  set latch_count 0
  foreach run [dict get $members $chain] {
    lassign $run branch flops
    if {$flop_count > 0} {
      set previous [lockup_latch scan_lockup_$chain\_[incr latch_count] $previous $last [[$last findITerm CLK] getNet]]
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [new_net [$inst getName]_scan]
      }
      set previous [$output getNet]
      puts $order "$chain [$inst getName]"
      set last $inst
      incr flop_count
    }
  }

  # The last latch gives half a cycle of hold at whatever follows the port.
  set latched [lockup_latch scan_lockup_$chain $previous $last $clock]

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
  puts "scan stitch: chain $chain has $flop_count flops on [llength [dict get $members $chain]] clock branches"
}
close $order
global_connect
