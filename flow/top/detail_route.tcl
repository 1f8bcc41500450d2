# LAYERS
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK CORRIDORS
source flow/top/clock_corridors.tcl
lay_clock_corridors $reports/$stage.clock_corridors.tsv

# DETAILED ROUTE
detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# FILL
# Every row is filled, the channels' too, so that the wells of the tree's cells there reach the taps. The
# channels' blockages have done their work once the last cell is placed.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
global_connect
check_placement

# TIMING
# Extraction drops the router's patches, so the checkpoint keeps the routes and timing here reads the global routes.
estimate_parasitics -global_routing
set parasitics_ready 1

# POWER SWAPS
# A cell off the clock whose paths all keep setup room takes the next slower flavour of the same footprint, which
# draws less power and needs no new wires, unless the swap leaves it under the settings' floor. The router's
# estimates read setup up to 13 ps better than the extracted wires here, so the swaps are judged on extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_RCX)
write_spef $reports/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/$stage.spef
}
proc slower_flavour {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}
proc worst_setup {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
set power_swaps 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set old [get_property $inst ref_name]
  if {[regexp {^(clkbuf|clock_|tile_clock_|strip_clock_)} $name] || [regexp {^(ICG|DLL|HB)} $old]} {
    continue
  }
  set new [slower_flavour $old]
  if {$new eq "" || [get_lib_cells -quiet */$new] eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $inst -filter "direction != internal"]
  set worst [worst_setup $pins]
  if {$worst eq "" || $worst < $power_swap_setup} {
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */$new] 0]
  if {[worst_setup $pins] < $power_swap_setup - $power_swap_loss} {
    replace_cell $inst [lindex [get_lib_cells */$old] 0]
    continue
  }
  incr power_swaps
}
puts "power swaps: $power_swaps cells take a slower flavour"
estimate_parasitics -global_routing

report_checks -path_delay max -scenes slow -group_path_count 5 > $reports/$stage.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/$stage.hold.txt
set drc_report [open $reports/$stage.drc.rpt]
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $drc_report]]]
close $drc_report
