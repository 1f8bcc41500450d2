# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and flavour under the same name, so registers still pair with the
# RTL. The masters differ in pins, so the flop is made anew rather than swapped. SI stays open until stitching.
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
}
global_connect
puts "scan swap: [llength $plain_flops] flops"
