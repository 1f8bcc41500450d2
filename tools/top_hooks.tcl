# Hooks that the stage driver calls by name for the top, for what only this router has

# The long wires to tile pins, the scan enable's and the zeros along the north edge, keep to the upper layers,
# whose lower resistance holds their slew at the pins; the placement estimates and the routers both follow it.
proc keep_tile_branches_high {} {
  set nets [concat [get_nets -quiet scan_enable_u_tile_*] [get_nets -quiet north_zero_c*_*]]
  if {[llength $nets]} {
    set_net_routing -layers $::tile_branch_layers $nets
  }
}

# The router's own cures for crosstalk buffer every net into or over a tile for sharper edges. No limit of the
# sign-off asks for them, and at the global route they took 8,512 buffers, so they stay off from placement on.
proc no_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

proc before_top_global_place {} {
  no_noise_cures
}

# The repair after placement searches longer, as in the tile flow.
proc before_top_detail_place {} {
  keep_tile_branches_high
  no_noise_cures
  set_effort high
}

proc after_top_detail_place {} {
  report_failing_paths -format tsv -slack_max 0 -file $::reports/top_detail_place.failing.tsv
}

proc before_top_route_trial {} {
  keep_tile_branches_high
}

proc before_top_cts {} {
  keep_tile_branches_high
  no_noise_cures
  set_effort high
}

proc after_top_cts {} {
  report_failing_paths -format tsv -slack_max 0 -file $::reports/top_cts.failing.tsv
}

# Clock nets keep to the clock layers, whose resistance the tree's estimates assume. Left to the router, most of
# their length went to M2 and M3, and the tree's skew at the global route grew past what the estimates had shown.
proc keep_clock_nets_high {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend nets [get_nets [$net getName]]
    }
  }
  set_net_routing -layers $::clock_layers $nets
}

# The top's own clock structure, the feed, the H-tree and the trunks, keeps to the layers that the settings name.
proc keep_clock_structure_high {} {
  if {![info exists ::clock_structure_nets]} {
    return
  }
  if {[info commands corridor_length] eq ""} {
    source flow/top/clock_corridors.tcl
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    foreach pattern $::clock_structure_nets {
      if {[string match $pattern [$net getName]] && ![string match clock_pad_* [$net getName]]} {
        lappend nets [get_nets [$net getName]]
        break
      }
    }
  }
  foreach net $nets {
    set length [corridor_length [[ord::get_db_block] findNet [get_full_name $net]]]
    set_net_routing -layers $::clock_structure_layers -max_length [expr {$::corridor_length_margin * $length + 2.0}] $net
  }
}

proc before_top_global_route {} {
  keep_tile_branches_high
  keep_clock_nets_high
  keep_clock_structure_high
  no_noise_cures
  set_effort high
}

proc after_top_global_route {} {
  report_failing_paths -format tsv -slack_max 0 -file $::reports/top_global_route.failing.tsv
}

proc before_top_detail_route {} {
  keep_tile_branches_high
  keep_clock_nets_high
  keep_clock_structure_high
}
