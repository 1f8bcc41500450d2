# DESIGN
foreach lib [concat $::env(PNR_LIBS) $::env(TILE_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_INPUT)
source $::env(SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set faults {}

# CONSTRAINT NAMES
# The constraints are read with every query watched, and a query that finds
# nothing is a fault.
set misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::watched_$command
  proc ::$command {args} [format {
    set found [::watched_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::misses [concat %1$s $args]
    }
    return $found
  } $command]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::watched_$command ::$command
}
foreach miss $misses {
  lappend faults "constraints: \[$miss\] finds nothing"
}
source $::env(PLATFORM_RC)
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# Without the tile's timing view, endpoints fed from a tile are not judged.
set tile_views [llength $::env(TILE_LIBS)]
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.txt
set endpoints [open $reports/unconstrained.txt]
set unjudged 0
while {[gets $endpoints line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  set from_tile 0
  foreach start [get_fanin -to $object -startpoints_only] {
    set iterm [$block findITerm [get_full_name $start]]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      set from_tile 1
    }
  }
  if {$from_tile && !$tile_views} {
    incr unjudged
  } else {
    lappend faults "timing: $name is unconstrained"
  }
}
close $endpoints

# MACROS
# Every tile is locked, unturned, inside the core, on the common grid and
# clear of every other tile.
set core [$block getCoreArea]
set grid_dbu [expr {round($grid * $dbu)}]
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend faults "macros: $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend faults "macros: $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macros: $name leaves the core"
  }
  if {[$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu} {
    lappend faults "macros: $name is off the $grid um grid"
  }
  foreach other $tiles {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros: $name overlaps [$other getName]"
    }
  }
  lappend tiles $inst
}
if {[llength $tiles] != $array_rows * $array_columns} {
  lappend faults "macros: [llength $tiles] tiles placed"
}

# STRIP CHAINS
# Each link of a strip chain runs between neighbours in one strip, so none may be as long as a tile is wide,
# and each chain ends in a lockup latch.
set longest_link 0.0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set to [$scan_input getBBox]
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set from [$iterm getBBox]
      set length [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double($dbu)}]
      set longest_link [expr {max($longest_link, $length)}]
      if {$length > $scan_link_max} {
        lappend faults "scan: [$inst getName]/SI is [format %.1f $length] um from [[$iterm getInst] getName]"
      }
    }
  }
}
foreach chain $scan_chains {
  set driver ""
  foreach iterm [[[$block findBTerm $scan_out\[$chain\]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne $lockup_master} {
    lappend faults "scan: chain $chain does not end in a lockup latch"
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $reports/grid_$net.rpt} message]} {
    lappend faults "supplies: $net grid: $message"
  }
}

# VERDICT
set record [open $reports/checks.txt w]
puts $record "tile_timing_views $tile_views"
puts $record "unjudged_endpoints $unjudged"
puts $record "longest_scan_link_um [format %.1f $longest_link]"
puts $record "faults [llength $faults]"
foreach fault $faults {
  puts $record $fault
}
close $record
if {[llength $faults]} {
  error "checks: [llength $faults] faults, the first: [lindex $faults 0]; see $reports/checks.txt"
}
puts "checks: passed, $unjudged endpoints fed from tiles not judged"
