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
set north_margin 4.32           ;# no rows, only the wires of the row-0 tiles' zeros along the north edge
set array_rows 4
set array_columns 4
set tile_master pia_tile
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo {0.216 0.27}       ;# keeps the rails off the tiles' edges

# STRIPS
# Cells are counted to a strip by the instance name of its block.
set strip_blocks {west u_west east u_east south u_south}
set strip_utilization 0.55      ;# cell area after the scan swap over the strip's area
set strip_min {west 4.32 east 15.12 south 15.12}  ;# room for the relays, repeaters and scan enable tree

# PINS
set pin_layer M4
set pin_spacing_tracks 2
set middle_pins {clk scan_en}
set reset_pin rst_n
set reset_pin_channel 2        ;# the channel under this row, level with the egress band
set middle_pin_pitch 1.92
set bus_pin_reach 60.0          ;# ingress and egress pins lie within this of the strips' middle bands
set strip_chain_pin_offset 4.32 ;# strip chain ports from the north corners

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

# BLOCK PLACES
# Each strip is cut into boxes along its length, one for each block, in the order of the data flow. The west and
# east strips have a band for each row and a middle band for the ingress or the egress, level with the channel
# under the named row. The egress band sits a row lower than the ingress band, since the unload comes from the
# south and about as many wires then reach it from either side. The south strip has a box at each column's foot
# and the unload FIFO at its east end. Relays stand in the corners, so every hop between them runs straight along
# one strip.
set middle_channels {west 1 east 2}
set band_utilization 0.45       ;# of the middle bands and the unload FIFO's box
set foot_margin 2.16            ;# beyond the column pins
set relay_box 4.32              ;# side of a lone relay's box
set corner_cells {
  southwest {u_south.batch_done_west* u_south.reset_relay?0?*}
  southeast {u_south.batch_done_middle* u_south.reset_relay?3?*}
}
set relay_cells {1 {u_south.reset_relay?1?*} 2 {u_south.reset_relay?2?*}}  ;# under the west part of column N

# SCAN ENABLE TREE
# A trunk runs along the strips, round the array and never across it. Every block's flops hang on a leaf of their
# own, and each tile pin has a driver at the mouth of a channel, since the channels take no buffers.
set trunk_cell BUFx12f_ASAP7_75t_R
set leaf_cell BUFx8_ASAP7_75t_R
set tile_branch_cell BUFx16f_ASAP7_75t_R
set trunk_step 100.0            ;# longest trunk hop
set tile_branch_layers M6-M7    ;# 12 ohm/um against 32 for the estimate of any layer, for wires of up to 240 um
set north_tie_cell TIELOx1_ASAP7_75t_R
set north_driver_cell BUFx12f_ASAP7_75t_R
set north_pins_per_driver {0 8 1 8 2 8 3 8}  ;# by column; 5.5 fF a pin on runs of up to 50 um

# CLOCK TREE
# The implementation plan, "Clock tree", gives the structure and the budget. Coordinates are in microns.
set clock_wire_layer M5         ;# 19 ohm/um against the platform's 51 for clock estimates
set clock_max_skew 30           ;# ps, the sign-off's bound between registers on port paths
set clock_root_cell BUFx12f_ASAP7_75t_R
set clock_root_offset 2.0       ;# east of the clock port
set clock_feed_cells {BUFx12f_ASAP7_75t_R}  ;# evenly along the feed, from the root to the H-tree's root
set tile_clock_cell BUFx12f_ASAP7_75t_R
set tile_clock_leaf_cell BUFx4f_ASAP7_75t_R
set tile_clock_delay_cells {HB2xp67_ASAP7_75t_SL} ;# ahead of the H-tree's root, after the trunks leave the feed: it delays the tiles alone, as two BUFx12f did, at a tenth of their power
# Each strip's trunk: where its first cell stands, beside an H-tree cell or at a point, and the points of the cells
# between that and the strip's middle, where its last cell stands.
set strip_trunk_cell BUFx12f_ASAP7_75t_R
set strip_tap_cell BUFx6f_ASAP7_75t_R    ;# drives its tap's local tree
set strip_free_cell BUFx4f_ASAP7_75t_SL  ;# drives the local tree of the registers that no gate clocks
# Each strip's clock runs along it halfway between two pairs of supply straps: the M7 landing straps on the west and
# east strips, the M6 strip straps on the south strip (x for west and east, y for south).
set strip_axes {west 9.07 east 397.87 south 10.97}
set strip_trunks {
  west  tile_clock_west {}
  east  tile_clock_root {{279.0 205.2}}
  south {205.2 205.2}   {{205.2 110.16}}
}
# The feed, the H-tree and the trunks keep to the upper layers, with wide wires and wide spacing.
set clock_structure_nets {clock_root_out clock_feed_*_out tile_clock_*_out strip_clock_*_out}
set clock_structure_layers M6-M7
set clock_structure_rule {width {M6:M7 *2} spacing {M6:M7 *2}}
set corridor_width 1.2          ;# um, about nine tracks of M6 or M7
set corridor_clearance 0.13     ;# um from a corridor to a strap: twice the layers' spacing and a track
set corridor_reach 3.0          ;# um that a corridor may move from its cells' line to clear the straps
set corridor_length_margin 1.01 ;# the routers route each structure net first, within this share of its corridors' length and 2 um
set strip_aim_offset -15.0      ;# ps at SS: the strips' registers stand this far ahead of the tiles' mean arrival
# Cells for the strips' own trees, below the trunks
set strip_clock_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_pad_cell BUFx4f_ASAP7_75t_SL ;# added behind a gate, or ahead of a head, to bring registers to their aim
set clock_pad_step 12.0         ;# ps, about one such cell's delay at SS
# Delay cells ahead of a head or a free head, whose registers take their clock at its full rate, each with about its
# delay at SS on one cell's input: each is taken while a whole one is lacking, the slowest first. These SLVT delay cells
# give two to five times a pad's delay for a fifth of its power, and scale from SS to FF as the pads do.
set clock_lift_cells {HB4xp67_ASAP7_75t_SL 57.0 HB2xp67_ASAP7_75t_SL 35.0 HB1xp67_ASAP7_75t_SL 23.0}
set clock_lift_last {BUFx2_ASAP7_75t_SL 15.0} ;# then this one while it brings the registers nearer their aim
set clock_pad_tolerance 3.0     ;# ps at SS from its aim that a branch may stand without cells
set clock_move_rounds 0         ;# rounds in which the latest branches take their clock a level further up
# Branches whose registers stand further ahead of the aim, by ps at SS (first match of the name)
set clock_offsets {}
set hold_margin 5               ;# ps at FF
# Hold repair takes the smallest cell that serves and strung three or four of HB1 to HB3 on most ends (4,695 cells).
# HB4 gives about three times HB1's delay at FF for 1.75 times its area, so one or two serve each end.
set hold_cells HB4xp67_ASAP7_75t_R ;# the kit's slowest delay cell, for hold repair alone

# ROUTING
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each flavour fills rows of its own implant
set power_swap_setup 20         ;# ps at SS through a cell before it takes a slower flavour after routing
set power_swap_loss 10          ;# ps that the swap may cost it

# SCAN
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chains {16 17 18 19}
set scan_clock clk
set lockup_master DLLx1_ASAP7_75t_R
set scan_link_max 80.0          ;# um, under the tile side that a link across the array must span
set port_buffer BUFx2_ASAP7_75t_R
