# DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_RC)

# Every stage is priced on wires estimated from placement, the routed ones too, so that stages compare.
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] eq "CORE"} {
    set placed 1
    break
  }
}
if {!$placed} {
  error "$::env(STAGE_INPUT) has no placed logic cells, so no wires to price"
}
estimate_parasitics -placement

set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)

# PORTS IN THE ACTIVITY FILE
# The simulation reads an input that the file lacks as 0 and goes on, so every port of the layout must be in it.
set path {}
set dumped {}
set file [open $vcd]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    {$scope} {
      lappend path [lindex $words 2]
    }
    {$upscope} {
      set path [lrange $path 0 end-1]
    }
    {$var} {
      if {[join $path /] ne $scope} {
        continue
      }
      set reference [join [lrange $words 4 end-1] ""]
      if {[regexp {^(.+)\[(\d+):(\d+)\]$} $reference -> name msb lsb]} {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set dumped "$name\[$bit\]" 1
        }
      } else {
        dict set dumped $reference 1
      }
    }
    {$enddefinitions} {
      break
    }
  }
}
close $file

# ports of the layout
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $dumped [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "$vcd lacks [llength $missing] ports of the layout under $scope, such as [lrange $missing 0 4]"
}

# ACTIVITY
source $::env(POWER_HOOKS)
annotate_port_activity $vcd $scope

# INSTANCES
# Buffers and inverters of the clock tree are those that the tree builder named, and any other on a clock net.
set classes {clock_tree clock_gates flops lockup_latches hold_cells combinational}
foreach class $classes {
  set count($class) 0
  set internal($class) 0.0
  set switching($class) 0.0
}
set cells 0
set leakage 0.0
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclass"
foreach inst [sta::network_leaf_instances] {
  # class by name and cell
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set type [[[sta::sta_to_db_inst $inst] getMaster] getType]
  set liberty [$inst liberty_cell]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    set class fill_and_taps
  } elseif {$liberty eq "NULL"} {
    error "$name: $cell has no Liberty, so no power"
  } elseif {[string match clkbuf* $name] || [string match clkinv* $name] || [string match clkload* $name]} {
    set class clock_tree
  } elseif {[string match ICG* $cell]} {
    set class clock_gates
  } elseif {[string match SDF* $cell] || [string match DFF* $cell]} {
    set class flops
  } elseif {[string match DLL* $cell]} {
    set class lockup_latches
  } elseif {[string match hold* $name]} {
    set class hold_cells
  } else {
    set class combinational
    if {[$liberty is_buffer] || [$liberty is_inverter]} {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          set class clock_tree
        }
      }
    }
  }

  # power and sums
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name $cell {*}$power $class] \t]
  lassign $power cell_internal cell_switching cell_leakage
  set leakage [expr {$leakage + $cell_leakage}]
  if {$class eq "fill_and_taps"} {
    continue
  }
  incr cells
  incr count($class)
  set internal($class) [expr {$internal($class) + $cell_internal}]
  set switching($class) [expr {$switching($class) + $cell_switching}]
}
close $table

# TOTALS
# Each class counts its internal and switching power, and leakage is counted apart over all cells, fill and taps too.
# The sum must be the design's own total, or cells were missed.
set total $leakage
foreach class $classes {
  set total [expr {$total + $internal($class) + $switching($class)}]
}
set design_total [lindex [sta::design_power [sta::cmd_scene]] 3]
if {$design_total <= 0 || abs($total - $design_total) > 1e-3 * $design_total} {
  error "the classes add up to $total W against the design's $design_total W"
}

# REPORT
set report [open $::env(POWER_REPORT) w]
puts $report "stage [file rootname [file tail $::env(STAGE_INPUT)]]"
puts $report "database $::env(STAGE_INPUT)"
puts $report "activity $vcd $scope"
puts $report ""
puts $report [format "%-16s %7s %12s %12s %12s" class cells internal_mw switching_mw power_mw]
foreach class $classes {
  puts $report [format "%-16s %7d %12.4f %12.4f %12.4f" $class $count($class) [expr {1e3 * $internal($class)}] \
    [expr {1e3 * $switching($class)}] [expr {1e3 * ($internal($class) + $switching($class))}]]
}
puts $report [format "%-16s %7d %12s %12s %12.4f" leakage $cells - - [expr {1e3 * $leakage}]]
puts $report [format "%-16s %7d %12s %12s %12.4f" total $cells - - [expr {1e3 * $total}]]
close $report
