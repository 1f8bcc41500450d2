# DESIGN
# The hand-off views alone, as an integrator reads them: Liberty, LEF and the netlist, with no project file.
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(TOP)

# STAND-ALONE
# This machine has the sign-off command's sdc.tcl that the project's constraints source, so a file that still sources
# it would read back cleanly here. Such a file is refused before it is read.
set sdc $::env(READBACK_SDC)
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\M|sdc\.tcl|at_mean_arrival|mean_clock_arrival} $text found]} {
  puts "sdc read-back: $sdc does not stand alone: '$found'"
  exit 1
}

# READ BACK
# Warnings between the two marks fail the make rule too, since a name that no longer resolves is only a warning.
puts "sdc read-back: begin $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "sdc read-back: error: $message"
  exit 1
}
puts "sdc read-back: end $sdc"

# SUMMARY
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  puts "sdc read-back: [llength $clocks] clocks, one expected"
  exit 1
}
set clock [lindex $clocks 0]
puts "sdc read-back: clock [get_name $clock], period [get_property $clock period]"
