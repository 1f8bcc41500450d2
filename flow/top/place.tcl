# LAYERS
# Over the tiles only M7 is free, and M8 and M9 carry the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLVT cells wait for the swap by slack after placement.
set_dont_use $slvt_cells

# PORT BUFFERS
buffer_ports -inputs -outputs

# STRIP REGIONS
# Global placement keeps each strip's cells in its own part of the core. It
# also keeps all other cells out of a region, so cells of no strip, such as
# port buffers and ties, join the strip of their ports, tiles and neighbours.
set core [$block getCoreArea]
set die_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set array_x0 [$core xMax]
set array_y0 [$core yMax]
set array_x1 [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set array_x0 [expr {min($array_x0, [$box xMin])}]
    set array_y0 [expr {min($array_y0, [$box yMin])}]
    set array_x1 [expr {max($array_x1, [$box xMax])}]
  }
}
set strip_boxes [dict create \
  west [list [$core xMin] [$core yMin] $array_x0 [$core yMax]] \
  south [list $array_x0 [$core yMin] $array_x1 $array_y0] \
  east [list $array_x1 [$core yMin] [$core xMax] [$core yMax]]]

proc strip_of_name {name} {
  foreach {strip prefix} $::strip_blocks {
    if {[string match $prefix.* $name]} {
      return $strip
    }
  }
  return ""
}

# Ports vote for their edge, tiles for the nearest strip and assigned cells for
# their strip. Wide nets such as the shift enable do not vote.
proc strip_by_votes {inst} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict incr votes [expr {[[$bterm getBBox] xMin] < $::die_middle ? "west" : "east"}] 4
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[[$neighbour getMaster] isBlock]} {
        regexp {_r(\d+)_c(\d+)$} [$neighbour getName] -> row column
        set distances [list west $column east [expr {$::array_columns - 1 - $column}] south [expr {$::array_rows - 1 - $row}]]
        dict incr votes [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      } elseif {[dict exists $::strip_of $neighbour]} {
        dict incr votes [dict get $::strip_of $neighbour]
      }
    }
  }
  if {![dict size $votes]} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# The reset chains' stages join the south strip, which runs the whole way from
# the west strip to the east strip, so the placer can spread them along it.
set strip_of [dict create]
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  set strip [strip_of_name [$inst getName]]
  foreach pattern $crossing_cells {
    if {[string match $pattern [$inst getName]]} {
      set strip south
    }
  }
  if {$strip eq ""} {
    lappend loose $inst
  } else {
    dict set strip_of $inst $strip
  }
}

# A chain of cells of no strip takes the strip of the cell or port at one of its ends, round by round.
set loose_count [llength $loose]
while {[llength $loose]} {
  set waiting {}
  set settled {}
  foreach inst $loose {
    set strip [strip_by_votes $inst]
    if {$strip eq ""} {
      lappend waiting $inst
    } else {
      lappend settled $inst $strip
    }
  }
  if {![llength $settled]} {
    break
  }
  dict for {inst strip} $settled {
    dict set strip_of $inst $strip
  }
  set loose $waiting
}
foreach inst $loose {
  dict set strip_of $inst west
}

set groups [dict create]
foreach {strip prefix} $strip_blocks {
  set region [odb::dbRegion_create $block $strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $strip_boxes $strip]
  dict set groups $strip [odb::dbGroup_create $region $strip]
}
dict for {inst strip} $strip_of {
  [dict get $groups $strip] addInst $inst
}
puts "strip regions: $loose_count cells of no strip, [llength $loose] of them unconnected and put west"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The regions serve global placement alone. Buffers that later repairs add
# join no group, and legalization must be free to place them in any strip.
foreach strip [dict keys $groups] {
  set group [dict get $groups $strip]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
