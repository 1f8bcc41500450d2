# PARASITICS
# Hold is judged on extracted wires here, since the router's estimates read up to 10 ps off the sign-off's at FF.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_RCX)
  write_spef $spef
  read_sdc $::env(SDC_FILE)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extracted $reports/$stage.before.spef
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew input_pin} > $reports/$stage.hold_before.txt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/$stage.paths_before.txt

proc hold_misses {} {
  find_timing_paths -path_delay min -scenes fast -slack_max $::eco_hold_margin -group_path_count 1000 \
    -endpoint_path_count 1
}

proc hold_slack {pin} {
  get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack
}

# Next slower flavour of the same footprint
proc slower_flavour {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc faster_flavour {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Worst setup slack through the pins of one cell, or nothing where no timed path passes
proc power_swap_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc setup_slack {args} {
  get_property [lindex [find_timing_paths {*}$args -path_delay max -scenes slow] 0] slack
}

set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
remove_fillers
global_route -start_incremental

# POWER SWAPS
# A flop or a logic cell whose paths all keep setup room takes the next slower flavour of the same footprint, which
# draws less power and needs no new wires. A flop's clock pin draws about 7% less in RVT than in LVT. Clock tree
# cells and clock gates keep their flavour, so that the tree's skew stays as built.
set power_swaps 0
foreach inst [get_cells *] {
  set old [get_property $inst ref_name]
  if {[string match clk* [get_full_name $inst]] || [string match ICG* $old] || [string match DLL* $old]} {
    continue
  }
  set new [slower_flavour $old]
  if {$new eq "" || [get_lib_cells -quiet */$new] eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $inst -filter "direction != internal"]
  set worst [power_swap_slack $pins]
  if {$worst eq "" || $worst < $eco_power_setup} {
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */$new] 0]
  if {[power_swap_slack $pins] < $eco_power_setup - $eco_power_setup_loss} {
    replace_cell $inst [lindex [get_lib_cells */$old] 0]
    continue
  }
  incr power_swaps
}
puts "ECO: $power_swaps power swaps"

# SETUP SWAPS
# On a path that misses the setup target, cells take the next faster flavour of the same footprint, nearest the end
# first, as long as hold through the cell keeps its margin.
set setup_swaps 0
for {set pass 0} {$pass < 4} {incr pass} {
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_target -group_path_count 1000 \
      -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    foreach point [lreverse [get_property $end points]] {
      if {[setup_slack -to $endpoint] >= $eco_setup_target} {
        break
      }
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set old [get_property $inst ref_name]
      set new [faster_flavour $old]
      if {[string match clk* [get_full_name $inst]] || $new eq "" || [get_lib_cells -quiet */$new] eq ""} {
        continue
      }
      set before [setup_slack -to $endpoint]
      replace_cell $inst [lindex [get_lib_cells */$new] 0]
      if {[setup_slack -to $endpoint] <= $before || [get_property $pin slack_min] < $eco_hold_margin} {
        replace_cell $inst [lindex [get_lib_cells */$old] 0]
        continue
      }
      incr setup_swaps
    }
  }
}
puts "ECO: $setup_swaps setup swaps"

# THRESHOLD SWAPS
# A cell on a short path takes the next slower flavour of the same footprint, which needs no new wires. The swap
# stays only where setup through the cell keeps the margin.

set swaps 0
for {set pass 0} {$pass < 4} {incr pass} {
  foreach end [hold_misses] {
    set endpoint [get_property $end endpoint]
    if {[hold_slack $endpoint] >= $eco_hold_margin} {
      continue
    }
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set old [get_property $inst ref_name]
      set new [slower_flavour $old]
      if {$new eq "" || [get_lib_cells -quiet */$new] eq ""} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$new] 0]
      if {[setup_slack -through $pin] < $eco_setup_margin} {
        replace_cell $inst [lindex [get_lib_cells */$old] 0]
        continue
      }
      incr swaps
      puts "ECO: [get_full_name $inst] $old to $new for [get_full_name $endpoint]"
      break
    }
  }
}
puts "ECO: $swaps threshold swaps"

# HOLD BUFFERS
# What is left lies mostly on wires from an input pin straight to register inputs, with no cell between. One small
# slow buffer goes in front of the missing loads of each such net, where their setup has room for it.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_buffer_setup 40         ;# ps at SS that a load needs before it takes the buffer; a buffer and its wire cost 38
set loads [dict create]
foreach end [hold_misses] {
  set endpoint [get_property $end endpoint]
  if {[setup_slack -to $endpoint] < $eco_buffer_setup} {
    puts "ECO: no room for a buffer at [get_full_name $endpoint]"
    continue
  }
  dict lappend loads [get_full_name [get_nets -of_objects $endpoint]] $endpoint
}
set buffers 0
dict for {net pins} $loads {
  insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pins -buffer_name eco_hold -net_name eco_hold
  incr buffers
  puts "ECO: hold buffer on $net before [llength $pins] loads"
}
puts "ECO: $buffers hold buffers"

# PLACEMENT
# Every cell from before is locked, so only the new buffers are legalized.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend added $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# The nets that the buffers split lose their wires and are routed again.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement

# TIMING
read_extracted $reports/$stage.after.spef
set parasitics_ready 1
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/$stage.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew input_pin} > $reports/$stage.hold.txt
set drc_report [open $reports/$stage.drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $drc_report]]]
close $drc_report
