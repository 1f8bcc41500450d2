# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier pia_top

set tiles [dict create]
foreach cell [get_cells u_tile_r*_c*] {
  if {[regexp {^u_tile_r(\d+)_c(\d+)$} [get_full_name $cell] -> row column]} {
    dict set tiles $row,$column [get_full_name $cell]
  }
}
if {[dict size $tiles] != 16} {
  error "flat timing: the top netlist holds [dict size $tiles] tiles, not 16"
}

# PARASITICS
dict for {place tile} $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
read_spef $::env(TOP_SPEF)
set annotation_report [file rootname $::env(FIGURES)].annotation.txt
report_parasitic_annotation > $annotation_report

# CONSTRAINTS
# Functional mode, read as sign-off reads it once the tree is built. A placed design has no tree, so its clocks stay
# ideal and the skew figure means nothing.
set ::env(SIGNOFF_MODE) func
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set figures [open $::env(FIGURES) w]
set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

# NEIGHBOUR PATHS
# Each link is named by its receiving pins. Every path through them starts in the sending tile, except on the column
# bus, which runs through the tiles below as a feedthrough and may start further north.
set links {
  atom_lane     0  1 {west_atom_valid west_atom_data*}
  force_lane    0  1 {west_force_valid west_force_data*}
  reset         0  1 {rst_n}
  atom_credit   0 -1 {east_atom_credit}
  force_credit  0 -1 {east_force_credit}
  column_bus    1  0 {north_unload_data*}
  command      -1  0 {south_unload_cmd*}
}
foreach {link row_step column_step patterns} $links {
  dict for {place sender} $tiles {
    lassign [split $place ,] row column
    set receiver_place [expr {$row + $row_step}],[expr {$column + $column_step}]
    if {![dict exists $tiles $receiver_place]} {
      continue
    }
    set receiver [dict get $tiles $receiver_place]
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $receiver/$pattern]
    }
    if {![llength $pins]} {
      error "flat timing: $receiver has no pins $patterns"
    }
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts $figures [join [list link $link $sender $receiver none - - - -] \t]
      continue
    }
    set start [get_property $worst startpoint]
    set finish [get_property $worst endpoint]
    set start_register [get_property [get_property $start instance] is_sequential]
    set finish_register [get_property [get_property $finish instance] is_sequential]
    puts $figures [join [list link $link $sender $receiver [format %.2f [expr {[$worst slack] * 1e12}]] \
      [get_full_name $start] $start_register [get_full_name $finish] $finish_register] \t]
  }
}

# CLOCK ARRIVAL
# Late arrival of the rising edge at every register's clock pin, so that derates count alike on every pin. Registers
# behind a clock gate whose enable is tied off get no arrival and are only counted.
set groups [dict create]
set unclocked [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_tile_r\d+_c\d+|u_west|u_east|u_south)[./]} $name -> group]} {
    set group other
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    dict incr unclocked $group
    continue
  }
  set arrival [expr {$arrival * $to_ps}]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $arrival $name $arrival $name]
  }
  lassign [dict get $groups $group] count low low_pin high high_pin
  incr count
  if {$arrival < $low} {
    set low $arrival
    set low_pin $name
  }
  if {$arrival > $high} {
    set high $arrival
    set high_pin $name
  }
  dict set groups $group [list $count $low $low_pin $high $high_pin]
}
dict for {group values} $groups {
  lassign $values count low low_pin high high_pin
  set missing [expr {[dict exists $unclocked $group] ? [dict get $unclocked $group] : 0}]
  set values [list $count $missing [format %.2f $low] $low_pin [format %.2f $high] $high_pin]
  puts $figures [join [list arrival $group {*}$values] \t]
}
dict for {group missing} $unclocked {
  if {![dict exists $groups $group]} {
    puts $figures [join [list arrival $group 0 $missing - - - -] \t]
  }
}

# WHOLE DESIGN
# The worst path of all, and the worst that ends inside a tile: a block's own paths can time worse here, with the
# top's clock at its pin, than in the block's sign-off alone.
proc worst_path {scope paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "flat timing: no timed path for $scope"
  }
  puts $::figures [join [list worst $scope [format %.2f [expr {[$worst slack] * 1e12}]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
}
worst_path all [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
set tile_ends {}
foreach pin [all_registers -data_pins] {
  if {[regexp {^u_tile_r\d+_c\d+/} [get_full_name $pin]]} {
    lappend tile_ends $pin
  }
}
worst_path tiles [find_timing_paths -path_delay $delay -to $tile_ends -group_path_count 1 -endpoint_path_count 1]

# ANNOTATION
set unannotated ""
set report [open $annotation_report]
regexp {Found (\d+) unannotated drivers} [read $report] -> unannotated
close $report
if {$unannotated eq ""} {
  error "flat timing: no count of unannotated drivers in $annotation_report"
}
puts $figures [join [list annotation $unannotated [llength [get_nets -hierarchical *]]] \t]
puts $figures end
close $figures
