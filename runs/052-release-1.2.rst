Release 1.2 run: make signoff from a fresh clone
================================================

A fresh clone of commit 93115d6 (the design of b54b766), with ``build/``
linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--release``:
both levels from RTL to GDS, the sign-off command on each with the release
bars, then the own checks. It took 118 minutes on eight threads (the top's
layout on four). Both routed DEFs came out byte for byte the same as those
of runs 050 and 051, built in the working checkout.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``pia_tile``, sign-off with ``--release``
     - SIGNOFF PASS, 28 checks, the lock and the power goal included; not
       applicable: frozen, macros, antenna, rebuilt, levels, faults; record
       16 of 16 figures within 2% of runs/signoff.csv
   * - ``pia_top``, sign-off with ``--release``
     - SIGNOFF PASS, 30 checks, the lock and the power goal included; not
       applicable: frozen, antenna, rebuilt, faults; record 16 of 16
   * - own checks
     - 5 passed, 0 failed

Excerpts of the top's report::

    setup/func/SS                0.074694 ns (at least 0), egress_ready to u_east.u_egress.egress_valid[1]$_SDFFE_PP0P_/D
    setup/func/TT                0.20595 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    setup/func/FF                0.27054 ns (at least 0), scan_lockup_17_11/Q to u_south.batch_done_west$_SDFF_PP0_/SI
    hold/func/SS                 0.028854 ns (at least 0), u_south.g_column[3].captured[51]$_DFF_P_/QN to u_south.g_column[3].captured[65]$_DFF_P_/SI
    hold/func/TT                 0.01702 ns (at least 0), u_east.g_row[1].u_force_fifo.g_entry[1].entry[74]$_DFF_P_/QN to u_east.g_row[1].u_force_fifo.g_entry[1].entry[76]$_DFF_P_/SI
    hold/func/FF                 0.008963 ns (at least 0), u_south.u_unload_fifo.g_entry[0].entry[271]$_DFF_P_/QN to u_south.u_unload_fifo.g_entry[0].entry[312]$_DFF_P_/SI
    port_skew/func/SS/clk        0.04292 ns (at most 0.05), u_west.g_ingress[0].record[39]$_DFF_P_/CLK at 0.4543, mean 0.4972; 0 of 532 port registers over
    slew/func/TT                 31.548 ps (at most 60), u_south.g_column[2].captured[80]$_DFF_P_/CLK; 0 of 9982 pins over
    slew/func/TT                 0 pins over; worst load_slew12861/A 0.3153 ns (at most 0.32)
    drop/VDD                     0.55571 % (at most 2), 3.89 mV at clkbuf_10_8__f_clk (394.146, 140.67)
    drop/VSS                     0.64043 % (at most 2), 4.48 mV at u_tile_r0_c0 (62.64, 347.193)
    all                          100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control                      95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    note: the deck ran on 336 of the die's 1680 windows; --seed draws others
    note: 391776 markers lie in 15 rules that stock blocks break too, and are not judged
    die_area_um2                 1.6311e+05 (at most 1.6311e+05)
    power_mw                     153.26 (at most 159.2)

Excerpts of the tile's report::

    setup/func/SS                0.00042 ns (at least 0), east_atom_credit to u_east_atom_credits.credits_held[0]$_DFF_P_/D
    setup/func/TT                0.050935 ns (at least 0), east_atom_credit to u_east_atom_credits.credits_held[0]$_DFF_P_/D
    setup/func/FF                0.073856 ns (at least 0), south_unload_cmd[0] to u_unload.command_count[2]$_DFF_P_/D
    hold/func/SS                 0.020283 ns (at least 0), west_force_valid to u_force_input.u_buffer.count[1]$_DFF_P_/D
    hold/func/TT                 0.009557 ns (at least 0), west_atom_valid to u_atom_input.u_buffer.write_pointer[1]$_DFFE_PP_/D
    hold/func/FF                 0.002282 ns (at least 0), west_atom_valid to u_atom_input.u_buffer.write_pointer[1]$_DFFE_PP_/D
    port_skew/func/SS/clk        0.0044687 ns (at most 0.05), scan_lockup_2/CLK at 0.1471, mean 0.1516; 0 of 1825 port registers over
    slew/func/TT                 35.523 ps (at most 60), u_join.u_list.g_entry[4].entry[3]$_DFF_P_/CLK; 0 of 6576 pins over
    drop/VDD                     0.38557 % (at most 1), 2.7 mV at clkbuf_0_clk (48.222, 44.01)
    drop/VSS                     0.37186 % (at most 1), 2.6 mV at clkbuf_0_clk (48.222, 44.28)
    all                          96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control                      95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
    note: the deck ran on 36 of the die's 100 windows; --seed draws others
    die_area_um2                 8230.1 (at most 8230.2)
    power_mw                     9.0991 (at most 9.47)

The mutants that survive are those of runs 050 and 051: in the tile, the
stage-6 priming term of the pipeline's range gate stuck at 0 (survivor 26)
and the column-0 term of the west force valid stuck at 1 (survivor 107);
in the top, the inverted reset of ``u_tile_r2_c0``'s slot register, which
this draw numbers 103 and run 051's numbered 102 (doc/design_review.rst).

Own checks::

    flat timing: PASS worst neighbour slack 299.0 ps setup (SS), 40.7 ps hold (FF); worst of all paths 10.0 ps setup, 8.1 ps hold, inside the tiles 10.0 ps and 8.1 ps; clock skew 94.6 ps (SS), 68.4 ps (FF), limit 100 ps
    facing pins and channels: PASS 4464 facing pin pairs, worst offset 0.000 um; channels 4.32 um between columns, 4.32 um between rows, limit 10 um
    SLVT share: PASS tile 4.3%, top 1.4%, limit 35%
    tile utilization: PASS 57.1% after the scan swap, target 58% +- 1.5 points; 61.3% in the latest layout
    scan shift: PASS tile: 4 of 4 chains (1643 to 1643 flops); top: 20 of 20 chains (2430 to 6572 flops)

A release run leaves the tile's column-0 bench (``tb/pia_tile_col0_tb.sv``,
an extra bench of the tile's sign-off configuration) out. In the same clone,
``--only coverage`` without the release bars ran its four runs (rows 0 to
3), and each ended BENCH PASS.

The tile's setup at FF is +73.9 ps in this run, as in runs 049 and 050 by
their reports (0.073856 ns). The README and the record of run 049 gave
+65.9 ps, a slip in copying, now corrected.

The sign-off command's notes (version 1.6d) warn that a block's timing
views written with several corners loaded give the fast view the slow
clock-to-output, which hides hold misses at the top, and that a driving
cell in the block's constraints is counted into every arc of the view. The
tile's views are written one corner a session (``tile_view`` in the
Makefile), from constraints that leave the drivers out while a view is
written (constraints/pia_tile.sdc, "Drivers and loads"). In this run's
views the clock-to-output of ``east_atom_valid`` at its smallest load is
225.0 ps at SS, 169.1 ps at TT and 138.6 ps at FF.

``make handoff`` in the same clone then gathered 22 views in 94 seconds,
from commit 93115d6 with no tracked file changed, and its manifest gives
both levels PASS from the reports that read the same DEF and GDS. The
manifest, as ``scripts/handoff_manifest.py`` wrote it there, is
runs/052-handoff-manifest.csv: each view's size and SHA-256 checksum, the
commit, and the sign-off verdict and report of its level.

CI (``.ci/run``) from a fresh clone of 93115d6, with an empty HOME and only
the system's directories on PATH, passed 12 of 12 steps in 19.6 minutes,
while this run went on beside it.
