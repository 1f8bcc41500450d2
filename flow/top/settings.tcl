# THREADS
# Every stage of the top runs on the make file's count, whatever the command line asks.
set threads $::env(TOP_THREADS)
set_thread_count $threads

# FLOORPLAN
set site asap7sc7p5t
set grid 8.64                   ;# common multiple of the row height and every track pitch from M1 to M9
set side_grid 2.16              ;# eight rows and forty sites
set channel_min 2.16
set channel_max 10.0
set core_margin 2.16
set array_rows 4
set array_columns 4
set tile_master pia_tile
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo {0.216 0.27}       ;# keeps the rails off the tiles' edges

# STRIPS
# Cells are counted to a strip by the instance name of its block.
set strip_blocks {west u_west east u_east south u_south}
set crossing_cells {*.reset_chain*}  ;# stages that carry the reset across the die, placed along the south strip
set strip_utilization 0.55      ;# cell area after the scan swap over the strip's area
set strip_min 4.32

# PINS
set pin_layer M4
set pin_spacing_tracks 2
set middle_pins {clk rst_n scan_en}
set middle_pin_pitch 1.92

# POWER
set rail_width 0.018
set rail_pitch 0.54
set strip_strap_layers {M5 M6}
set strip_strap_widths {0.12 0.288}
set strip_strap_spacings {0.072 0.096}
set strip_strap_pitch 5.4
set strip_strap_offsets {0.3 0.513}
set landing_layer M7
set landing_width 0.544
set landing_spacing 0.32
set landing_pitch 8.64
set landing_offset 2.16
set mesh_layers {M8 M9}
set mesh_width 1.6
set mesh_spacing 1.1
set mesh_pitch 5.4
set mesh_offsets {1.08 1.08}
set cut_pitches {M6 0.078 M7 0.078 M8 0.114}  ;# vias up from each layer; closer cuts break V6 and V8 spacing
set bump_size 16.0
set bump_pitch 43.2

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set slvt_cells *_ASAP7_75t_SL   ;# barred until the repair after placement
set slvt_share_max 0.35

# SCAN
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chains {16 17 18 19}
set scan_clock clk
set lockup_master DLLx1_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
