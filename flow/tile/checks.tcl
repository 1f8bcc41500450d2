# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read again with queries that note every pattern that finds nothing.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$query ::sta::unchecked_$query
  catch {rename ::$query ""}
  proc ::sta::$query {args} [string map [list QUERY $query] {
    set found [::sta::unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
  interp alias {} ::$query {} ::sta::$query
}
read_sdc $::env(SDC_FILE)
set failures {}
foreach miss $unmatched {
  lappend failures "constraint matches nothing: $miss"
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "check_setup found ports without delays, unclocked registers or unconstrained endpoints"
}
report_checks -unconstrained -path_delay max -format end > $reports/checks.unconstrained.txt

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# NETLIST FOR THE EQUIVALENCE CHECK
# Scan outputs have no counterpart in the RTL, and taps no function. The lockup latches between clock branches feed
# only scan inputs, which the check holds unused, but as state of their own they leave the registers unpaired; in
# this copy each becomes a wire.
foreach chain $scan_chains {
  odb::dbBTerm_destroy [$block findBTerm $scan_out\[$chain\]]
}
foreach inst [$block getInsts] {
  if {![regexp {^scan_lockup_\d+_\d+$} [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
file mkdir [file dirname $::env(EQUIV_NETLIST)]
write_verilog -remove_cells $tap_master $::env(EQUIV_NETLIST)

foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "checks: constraints, endpoints and supply pins are clean"
