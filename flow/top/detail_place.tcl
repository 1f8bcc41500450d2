# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_worst_slack -max > $reports/$stage.slack.txt
report_tns >> $reports/$stage.slack.txt
report_worst_slack -min >> $reports/$stage.slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout input_pin net} \
  > $reports/$stage.paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.txt

# HOPS
# The longest way from each net's driver to one of its loads, straight across, which must stay short where no
# repeater may stand. The scan enable's tile wires are planned and kept to the upper layers.
proc pin_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set hops {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_centre $iterm]
    } else {
      lappend loads [pin_centre $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [pin_centre $bterm]
    } else {
      lappend loads [pin_centre $bterm]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign $driver x y
  set longest 0.0
  foreach load $loads {
    lassign $load load_x load_y
    set longest [expr {max($longest, abs($load_x - $x) + abs($load_y - $y))}]
  }
  lappend hops [list [$net getName] $longest]
}
set hop_record [open $reports/$stage.hops.txt w]
foreach hop [lrange [lsort -real -decreasing -index 1 $hops] 0 29] {
  puts $hop_record [format "%8.1f  %s" [lindex $hop 1] [lindex $hop 0]]
}
close $hop_record
