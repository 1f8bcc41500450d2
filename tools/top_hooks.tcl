# Hooks that the stage driver calls by name for the top, for what only this router has

# The repair after placement searches longer, as in the tile flow.
proc before_top_detail_place {} {
  set_effort high
}

proc after_top_detail_place {} {
  report_failing_paths -format tsv -slack_max 0 -file $::reports/top_detail_place.failing.tsv
}
