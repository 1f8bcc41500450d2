# Placement and repair price the power of the bench's workload where the flow passes its port activity. The setting
# lasts only for the session, so each stage sets it again.
proc price_workload_power {} {
  if {[info exists ::env(WORKLOAD_VCD)]} {
    set_power_test -input_vcd $::env(WORKLOAD_VCD) -scope $::env(WORKLOAD_SCOPE)
  }
}

proc before_global_place {} {
  price_workload_power
}

# Repair after placement searches longer; it took the placed WNS from -31 ps to -22 ps for 15 s more.
proc before_detail_place {} {
  set_effort high
  price_workload_power
}

proc after_detail_place {} {
  report_failing_paths -format tsv -slack_max 0 -file $::reports/detail_place.failing.tsv
}

proc before_cts {} {
  set_effort high
  price_workload_power
}

proc after_cts {} {
  report_failing_paths -format tsv -slack_max 0 -file $::reports/cts.failing.tsv
}

proc before_global_route {} {
  set_effort high
  price_workload_power
}

proc after_global_route {} {
  report_failing_paths -format tsv -slack_max 0 -file $::reports/global_route.failing.tsv
}
