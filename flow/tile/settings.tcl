# FLOORPLAN
set site asap7sc7p5t
set utilization 0.58            ;# cell area after the scan swap over core area
set utilization_tolerance 0.02
set utilization_growth 0.06     ;# port and repair buffers after the swap
set side_grid 2.16              ;# eight rows and forty sites
set core_margin 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER
set rail_width 0.018
set rail_pitch 0.54
set strap_layers {M5 M6}
set strap_widths {0.12 0.288}
set strap_spacings {0.072 0.096}
set strap_pitch 5.4
set strap_offsets {0.3 0.513}
set power_pin_layer M6

# PINS
set lane_layer M4
set column_layer M5
set pin_corner_clearance 2.16
set column_span {0.5 0.96}      ;# shares of the width, west to east

# PLACEMENT
set signal_layers M2-M6
set clock_layers M2-M6
set place_density 0.70
set slvt_cells *_ASAP7_75t_SL   ;# barred until the repair after placement
set slvt_share_max 0.35

# SCAN
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chains {0 1 2 3}
set scan_clock clk
set lockup_master DLLx1_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
