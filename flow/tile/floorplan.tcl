# SIZE
# The core is sized for the cells as they stand after the scan swap, which trades each DFFHQN for the SDFH of the
# same drive, so the utilization holds once the chains are in.
set db [ord::get_db]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_side [expr {sqrt($area / $utilization)}]
set side [expr {round(($core_side + 2 * $core_margin) / $side_grid) * $side_grid}]
set core_high [expr {$side - $core_margin}]
puts "floorplan: [format %.1f $area] um2 of cells after the scan swap, die side [format %.2f $side] um"

# ROWS AND TRACKS
initialize_floorplan -site $site \
  -die_area [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin $core_high $core_high]
source $::env(PLATFORM_TRACKS)

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
