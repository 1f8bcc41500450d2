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
set branch_lockups 0            ;# the tree balances the branches, and hold repair pads the links between them
set port_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
set clock_gate_cells ICGx*       ;# sized once the tree is built
set clock_wire_layer M5         ;# 19 ohm/um against the platform's 51 for clock estimates
set clock_max_skew 20           ;# ps
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_leaf_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 64       ;# sinks of one leaf buffer
set clock_cluster_diameter 50   ;# um
set clock_max_slew 60           ;# ps at SS at the registers, about 50 ps at TT
set setup_margin 20             ;# ps at SS, over the router's own estimates
set hold_margin 5               ;# ps at FF
set input_hold_margin 10        ;# ps more on input paths, for the skew between neighbour tiles

# ROUTING
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each flavour fills rows of its own implant

# ECO
# Hold after routing is repaired on extracted wires, against the sign-off constraints without the neighbours' margin.
set eco_hold_margin 3           ;# ps at FF
set eco_setup_margin 0          ;# ps at SS; a hold buffer goes only where setup keeps this
set eco_power_setup 20          ;# ps at SS through a cell before it takes a slower flavour
set eco_power_setup_loss 10     ;# ps that the swap may cost it
set eco_setup_target 12         ;# ps at SS that a faster flavour aims for on paths that miss it
