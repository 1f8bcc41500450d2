# HOLD CLASSES
# Sorts the ends that miss hold at the fast corner, before any hold repair, by the kind of path and by the clock
# branch of the registers at both ends: a strip's own branch or one behind a clock gate, a tile, or a port.
proc clock_branch {pin} {
  set net [$pin getNet]
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    set name [$net getName]
    if {[info exists ::branch_of_net($name)]} {
      return $::branch_of_net($name)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]] || [string match *clock_gate* [[$driver getInst] getName]]} {
      set ::branch_of_net($name) gated
      return gated
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }] 0]
    if {$input eq ""} {
      return root
    }
    set net [$input getNet]
  }
  return root
}

proc end_group {pin_name} {
  if {[regexp {^(u_tile_r\d+_c\d+)/} $pin_name -> tile]} {
    return tile
  }
  if {![string match */* $pin_name]} {
    return port
  }
  set inst_name [file dirname $pin_name]
  set strip [lindex [split $inst_name .] 0]
  if {[info exists ::strip_blocks]} {
    foreach {name prefix} $::strip_blocks {
      if {[string match $prefix.* $inst_name]} {
        set strip $name
      }
    }
  }
  set inst [$::block findInst $inst_name]
  set branch root
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set branch [clock_branch $iterm]
      }
    }
  }
  return "$strip/$branch"
}

proc path_class {start end start_group end_group} {
  if {$start_group eq "port" || $end_group eq "port"} {
    return "ingress and egress ports"
  }
  if {$start_group eq "tile" && $end_group eq "tile"} {
    return "tile to tile"
  }
  if {$start_group eq "tile" || $end_group eq "tile"} {
    return "strip and tile"
  }
  if {[string match */SI $end]} {
    return "chain hops"
  }
  if {[string match */gated $end_group]} {
    return "entries behind clock gates"
  }
  return "other strip paths"
}

proc report_hold_classes {file_name {slack_max 0}} {
  set ends [find_timing_paths -path_delay min -scenes fast -slack_max $slack_max -group_path_count 1000000 -endpoint_path_count 1]
  array unset ::hold_count
  array unset ::hold_worst
  array unset ::hold_launch
  array unset ::hold_capture
  foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set start_group [end_group $start]
    set end_group [end_group $end]
    set class [path_class $start $end $start_group $end_group]
    set launch 0.0
    set capture 0.0
    set start_pin [get_property $path_end startpoint]
    if {![string match port* $start_group]} {
      set start_inst [get_cells -of_objects $start_pin]
      set clock_pin [get_pins -of_objects $start_inst -filter "is_register_clock == 1"]
      if {[llength $clock_pin]} {
        set launch [get_property [lindex $clock_pin 0] arrival_min_rise]
      }
    }
    set clock_pin [get_property $path_end endpoint_clock_pin]
    if {$clock_pin ne "" && $clock_pin ne "NULL"} {
      set capture [get_property $clock_pin arrival_min_rise]
    }
    foreach key [list $class "$class: $start_group to $end_group"] {
      if {![info exists ::hold_count($key)]} {
        set ::hold_count($key) 0
        set ::hold_worst($key) 0.0
        set ::hold_launch($key) 0.0
        set ::hold_capture($key) 0.0
      }
      incr ::hold_count($key)
      set ::hold_worst($key) [expr {min($::hold_worst($key), $slack)}]
      set ::hold_launch($key) [expr {$::hold_launch($key) + $launch}]
      set ::hold_capture($key) [expr {$::hold_capture($key) + $capture}]
    }
  }
  set out [open $file_name w]
  puts $out [format "%-70s %6s %9s %9s %9s" "class: launch group to capture group" ends worst_ps launch_ps capture_ps]
  foreach key [lsort [array names ::hold_count]] {
    set count $::hold_count($key)
    puts $out [format "%-70s %6d %9.1f %9.1f %9.1f" $key $count $::hold_worst($key) \
      [expr {$::hold_launch($key) / $count}] [expr {$::hold_capture($key) / $count}]]
  }
  puts $out "ends under $slack_max ps of hold at FF: [llength $ends]"
  close $out
  puts "hold classes: [llength $ends] ends under $slack_max ps of hold at FF, in $file_name"
}
