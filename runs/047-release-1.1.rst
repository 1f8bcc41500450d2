Release 1.1 run: make signoff from a fresh clone
================================================

A fresh clone of commit bbc9d5a, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release``: both levels from RTL to GDS,
the sign-off command on each with the release bars, then the own checks.
It took 98 minutes on eight threads (the top's layout on four). The top's
routed DEF came out byte for byte the same as that of run 046.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``pia_tile``, sign-off with ``--release``
     - SIGNOFF PASS, 28 checks, the lock included; not applicable: frozen,
       macros, antenna, rebuilt, levels, faults; record 16 of 16 figures
       within 2% of runs/signoff.csv
   * - ``pia_top``, sign-off with ``--release``
     - SIGNOFF PASS, 30 checks, the lock included; not applicable: frozen,
       antenna, rebuilt, faults; record 16 of 16
   * - own checks
     - 5 passed, 0 failed

Excerpts of the top's report::

    setup/func/SS                0.070123 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    setup/func/TT                0.19531 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    setup/func/FF                0.26432 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    hold/func/SS                 0.027116 ns (at least 0), u_south.u_sequencer.command_slot[0]$_DFFE_PP_/QN to u_south.u_sequencer.track_row[3]$_DFF_P_/SI
    hold/func/TT                 0.014619 ns (at least 0), u_south.u_sequencer.command_slot[0]$_DFFE_PP_/QN to u_south.u_sequencer.track_row[3]$_DFF_P_/SI
    hold/func/FF                 0.008975 ns (at least 0), u_west.g_row[0].u_launcher.u_buffer.g_entry[6].entry[106]$_DFF_P_/QN to u_west.g_row[0].u_launcher.u_buffer.g_entry[6].entry
    port_skew/func/SS/clk        0.033645 ns (at most 0.05), u_west.g_ingress[1].record[71]$_DFF_P_/CLK at 0.3888, mean 0.4225; 0 of 532 port registers over
    slew/func/TT                 25.369 ps (at most 60), u_south.u_unload_fifo.g_entry[0].entry[257]$_DFF_P_/CLK; 0 of 9978 pins over
    drop/VDD                     0.62157 % (at most 2), 4.35 mV at u_tile_r0_c3 (347.76, 347.577)
    drop/VSS                     0.73886 % (at most 2), 5.17 mV at u_tile_r0_c0 (62.64, 347.193)
    all                          100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control                      95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    deck                         ran 258 rules; markers in build/signoff/pia_top/drc/violations.txt
    note: the deck ran on 336 of the die's 1680 windows; --seed draws others
    die_area_um2                 1.6311e+05 (at most 1.6311e+05)

Excerpts of the tile's report::

    setup/func/SS                0.00257 ns (at least 0), west_force_data[18] to u_force_input.u_buffer.g_entry[1].entry[18]$_DFF_P_/D
    setup/func/TT                0.053504 ns (at least 0), west_force_data[18] to u_force_input.u_buffer.g_entry[1].entry[18]$_DFF_P_/D
    setup/func/FF                0.079009 ns (at least 0), west_atom_valid to u_atom_input.u_buffer.count[0]$_DFF_P_/D
    hold/func/SS                 0.014731 ns (at least 0), west_force_valid to u_force_input.u_buffer.count[1]$_DFF_P_/D
    hold/func/TT                 0.007501 ns (at least 0), west_force_valid to u_force_input.u_buffer.count[1]$_DFF_P_/D
    hold/func/FF                 0.002272 ns (at least 0), west_force_valid to u_force_input.u_buffer.count[0]$_DFF_P_/D
    port_skew/func/SS/clk        0.0053279 ns (at most 0.05), u_atom_input.u_buffer.read_pointer[1]$_DFFE_PP_/CLK at 0.1553, mean 0.1607; 0 of 1825 port registers over
    drop/VDD                     0.30857 % (at most 1), 2.16 mV at clkbuf_0_clk (48.222, 49.95)
    drop/VSS                     0.32114 % (at most 1), 2.25 mV at clkbuf_leaf_7_clk (47.79, 31.32)
    die_area_um2                 8230.1 (at most 8230.2)

Own checks::

    flat_timing: PASS worst neighbour slack 284.9 ps setup (SS), 35.6 ps hold (FF); worst of all paths 13.4 ps setup, 6.5 ps hold, inside the tiles 13.4 ps and 6.5 ps; clock skew 63.7 ps (SS), 41.1 ps (FF), limit 100 ps
    pin_offsets: PASS 4464 facing pin pairs, worst offset 0.000 um; channels 4.32 um between columns, 4.32 um between rows, limit 10 um
    vt_share: PASS tile 11.1%, top 2.1%, limit 35%
    utilization: PASS 57.2% after the scan swap, target 58% +- 1.5 points; 61.9% in the latest layout
    scan_shift: PASS tile: 4 of 4 chains (1642 to 1642 flops); top: 20 of 20 chains (2445 to 6568 flops)

A release run leaves the tile's column-0 bench (``tb/pia_tile_col0_tb.sv``,
an extra bench of the tile's sign-off configuration) out. In the same clone,
``--only coverage`` without the release bars ran its four runs (rows 0 to 3),
and each ended BENCH PASS.

``make handoff`` in the same clone then gathered 22 views, from commit
bbc9d5a with no tracked file changed, and its manifest gives both levels
PASS from the reports that read the same DEF and GDS.

CI (``.ci/run``) from a fresh clone of bbc9d5a, with an empty HOME and only
the system's directories on PATH, passed 12 of 12 steps in 17.5 minutes,
while this run went on beside it. On commit 63e27ae, before the change to
its setup, its model step had failed there for want of pytest.
