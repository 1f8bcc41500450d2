# HOLD REPAIR
# Hold is mended with the settings' delay cells alone. The platform bars them from every other repair; while hold
# repair runs, the other buffers are barred in their place, since the repair otherwise takes the smallest buffer
# that serves and strings several of them where one delay cell does, and all are freed again after it.
proc repair_hold_with {cells margin} {
  set barred {}
  foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer] && ![get_property $cell dont_use]} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  unset_dont_use [get_lib_cells $cells]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells $cells]
  unset_dont_use $barred
  puts "hold repair: with [join [lsort -unique [lmap cell [get_lib_cells $cells] {get_name $cell}]] {, }];\
    [llength $barred] other buffers barred while it ran"
}
