# PARASITICS
# The port budgets follow the registers' mean clock arrival, so the constraints are read again over the hand-off SPEF
# of both corners before they are written. The reference register is then the one that sits nearest the mean at SS
# and FF alike.
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
read_sdc $::env(SDC_FILE)
set parasitics_ready 1

# CONSTRAINTS
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# DRIVER LIBRARY
# write_sdc names the slow library in every set_driving_cell, which a session at another corner cannot find. The
# option is dropped so that the driver cell resolves in whichever corner is loaded.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all {(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $text
close $file
