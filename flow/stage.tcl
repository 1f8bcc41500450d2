# DESIGN
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one, both in one session.
if {[info exists ::env(PNR_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(PNR_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(PNR_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
  }
}
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(TOP)
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_RC)
set_dont_use $::env(PNR_DONT_USE)
source $::env(SETTINGS)

set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# Constraints again once the wires are known, since the port budgets follow the registers' mean clock arrival. Input
# paths may keep a hold margin of their own, which neighbours' clock skew needs and the tile's views leave out.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::input_hold_margin] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach clock [all_clocks] {
      set inputs [delete_from_list [all_inputs] [get_property $clock sources]]
      set_input_delay {*}[at_mean_arrival [get_name $clock]] -min [expr {-$::input_hold_margin}] $inputs
    }
  }
}

# TOOL HOOKS
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
if {[info commands before_$stage] ne ""} {
  before_$stage
}

# STAGE
source $::env(STAGE_SCRIPT)

if {[info commands after_$stage] ne ""} {
  after_$stage
}

# FIGURES
# Once cells are placed, timing counts their wires, unless the stage has routed them and left better parasitics.
if {![info exists parasitics_ready]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      estimate_parasitics -placement
      break
    }
  }
}
# Cell area leaves out taps and other physical-only cells, as the utilization target does.
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {$core_area > 0 ? $cell_area / $core_area : 0}]

set summary [open $reports/$stage.summary w]
puts $summary "stage $stage"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization [format %.4f $utilization]"
puts $summary "slvt_share [format %.4f [expr {$cells ? double($slvt) / $cells : 0}]]"
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_ps [format %.1f [sta::worst_slack -min]]"
if {[info exists drc_count]} {
  puts $summary "drc $drc_count"
}
close $summary

if {[info exists slvt_share_max] && $slvt > $slvt_share_max * $cells} {
  error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of all, over [expr {100 * $slvt_share_max}]%"
}

# CHECKPOINT
if {$::env(STAGE_OUTPUT) eq ""} {
  exit
}
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
