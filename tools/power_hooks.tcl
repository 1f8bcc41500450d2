# Activities of a test, played through the netlist from a VCD of its ports, are left on every pin for report_power.
# Glitches and the input ports' own nets are not counted, as in the sign-off's count of the gate-level bench.
proc annotate_port_activity {vcd scope} {
  report_power_profile -input_vcd $vcd -scope $scope

  # PINS LEFT OUT
  # A pin that the run did not reach would keep the default rate without a word.
  set left {}
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      if {[lindex [get_property $pin activity] 2] ne "simulated"} {
        lappend left [get_full_name $pin]
      }
    }
  }
  if {[llength $left]} {
    error "[llength $left] pins have no activity from $vcd, such as [lrange $left 0 4]"
  }
}
