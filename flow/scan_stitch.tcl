# SCAN FLOPS
set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]

# Chains take the flops band by band from the south, in the order of their scan_in pins, with near-equal counts.
set chains {}
foreach chain $scan_chains {
  set box [lindex [[$block findBTerm $scan_in\[$chain\]] getBPins] 0]
  lappend chains [list $chain [[lindex [$box getBoxes] 0] yMin]]
}
set chains [lsort -integer -index 1 $chains]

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

# A buffer of the port's own, placed beside it, between the port and the chain
proc port_buffer {name input output x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Each lockup latch is open while its clock is low and stands beside the flop that feeds it.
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

set clock [[$block findBTerm $scan_clock] getNet]
set die [$block getDieArea]
set band_count [llength $chains]
set total [llength $flops]
set order [open $reports/scan_chains.txt w]

for {set band 0} {$band < $band_count} {incr band} {
  set chain [lindex $chains $band 0]
  set members [lrange $flops [expr {$band * $total / $band_count}] [expr {($band + 1) * $total / $band_count - 1}]]

  # Walk narrow strips from west to east, up one strip and down the next. A strip is about two flops' pitch wide.
  set low [lindex $members 0 2]
  set high [lindex $members end 2]
  set strip [expr {max(int(2 * sqrt(double([$die dx]) * ($high - $low) / [llength $members])), 1)}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {($x - [$die xMin]) / $strip}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $height]
  }
  set walk [lmap member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $member 0 }]

  # Flops behind one clock gate share a branch of the tree, and the others share the free branch. The chain takes
  # the branches one after the other, each in the order of the walk, so that a link rarely joins two branches.
  set branches [dict create]
  foreach inst $walk {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set branch free
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set branch [[$driver getInst] getName]
    }
    dict lappend branches $branch $inst
  }

  # Scan in
  set port_net [port_net $scan_in\[$chain\]]
  set pin [[lindex [[$block findBTerm $scan_in\[$chain\]] getBPins] 0] getBBox]
  set previous [new_net scan_in_$chain\_buffered]
  port_buffer scan_in_$chain\_buffer $port_net $previous [$pin xMax] [$pin yMin]

  # Flops, each SI from the one before it, and where the settings ask for it a lockup latch on the clock of the flop
  # before it wherever the chain passes to another branch
  set flop_count 0
  set latch_count 0
  dict for {branch members} $branches {
    if {$flop_count > 0 && $branch_lockups} {
      set previous [lockup_latch scan_lockup_$chain\_[incr latch_count] $previous $last [[$last findITerm CLK] getNet]]
    }
    foreach inst $members {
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

  # The last latch, on the tile's clock, gives the next tile's first flop half a cycle of hold.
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
  puts "scan stitch: chain $chain has $flop_count flops on [dict size $branches] clock branches"
}
close $order
global_connect
