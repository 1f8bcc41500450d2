# Repair after placement searches longer; it took the placed WNS from -31 ps to -22 ps for 15 s more.
proc before_detail_place {} {
  set_effort high
}

proc after_detail_place {} {
  report_failing_paths -format tsv -slack_max 0 -file $::reports/detail_place.failing.tsv
}

proc before_cts {} {
  set_effort high
}

proc after_cts {} {
  report_failing_paths -format tsv -slack_max 0 -file $::reports/cts.failing.tsv
}

proc before_global_route {} {
  set_effort high
}

proc after_global_route {} {
  report_failing_paths -format tsv -slack_max 0 -file $::reports/global_route.failing.tsv
}
