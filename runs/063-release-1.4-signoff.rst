Release 1.4 sign-off in the working checkout
============================================

The machine of the earlier runs was replaced before this session, so the
tile was built again from the committed files (``make tile-views``, eight
threads); its abstract, netlist and Liberty came out byte for byte as
release 1.3's (the checksums of runs/060-handoff-manifest.csv). The top is
the layout of run 062, commit 8fc654a, which the later commits (records,
documents and the sign-off's goals) leave unchanged.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``pia_tile``, ``signoff run signoff/pia_tile.toml --record`` on the
       power goal of release 1.3
     - SIGNOFF FAIL on ``goals`` alone: power 9.8309 mW against 9.8116 mW;
       26 other checks passed
   * - ``pia_tile``, the same after the goals moved to energy (commit
       d1786bf), four threads
     - SIGNOFF PASS, 27 checks, the lock and the energy goal included
       (42.504 nJ against 42.518 nJ); record 14 figures written
   * - ``pia_top``, ``signoff run signoff/pia_top.toml --record``, eight
       threads, 67 minutes (the DRC deck last)
     - SIGNOFF PASS, 29 checks, the lock and the energy goal included
       (713.06 nJ against 713.55 nJ); record 14 figures written
   * - ``make own-checks``
     - 5 passed, 0 failed

Excerpts of the top's report::

    setup/func/SS                0.011321 ns (at least 0), u_east.g_row[0].u_force_fifo.read_pointer[0]$_SDFFE_PP0P_/QN to u_east.g_row[2].u_force_fifo.count[2]$_SDFF_PP0_/D
    setup/func/TT                0.17228 ns (at least 0), egress_ready to u_east.u_egress.egress_valid[1]$_SDFFE_PP0P_/D
    setup/func/FF                0.24732 ns (at least 0), scan_lockup_17_11/Q to u_south.batch_done_west$_SDFF_PP0_/SI
    hold/func/SS                 0.016162 ns (at least 0), u_tile_r3_c3/east_force_data[25] to u_east.g_row[3].u_force_fifo.g_entry[3].entry[25]$_DFF_P_/D
    hold/func/TT                 0.009991 ns (at least 0), u_tile_r3_c3/east_force_data[25] to u_east.g_row[3].u_force_fifo.g_entry[3].entry[25]$_DFF_P_/D
    hold/func/FF                 0.005889 ns (at least 0), u_tile_r3_c3/east_force_data[25] to u_east.g_row[3].u_force_fifo.g_entry[3].entry[25]$_DFF_P_/D
    port_skew/func/SS/clk        0.0090864 ns (at most 0.05), u_west.g_row[0].u_launcher.u_buffer.g_entry[7].entry[108]$_DFF_P_/CLK at 0.5155, mean 0.5065; 0 of 534 port registers over
    port_skew/func/FF/clk        0.01144 ns (at most 0.05), u_east.u_egress.egress_data[51]$_DFF_P_/CLK at 0.3103, mean 0.2988; 0 of 534 port registers over
    slew/func/TT                 25.281 ps (at most 60), u_south.u_unload_fifo.g_entry[0].entry[186]$_DFF_P_/CLK; 0 of 9984 pins over
    drop/VDD                     0.58071 % (at most 2), 4.06 mV at u_tile_r0_c3 (347.76, 347.577)
    drop/VSS                     0.691 % (at most 2), 4.84 mV at u_tile_r0_c0 (62.64, 347.193)
    total                        164.9 mW on the run test=workload, mode func, corner TT

The power check's figures: 164.93 mW and 713.06 nJ over the workload's
4,323.5 ns; the sixteen tiles 157.29 mW, the top alone 7.63 mW, of which
the clock 1.873 mW, the flops 2.423 mW and the logic 3.335 mW. The clock
check's mean arrival at the registers is 506.5, 373.4 and 298.8 ps at SS,
TT and FF. The top's draw caught 30 of 30 mutants and 18 of 20 control
mutants; survivor 107 is the flush count's (the design review).

The own checks, on the sign-off's layout and extraction::

    flat_timing: PASS worst neighbour slack 300.2 ps setup (SS), 44.1 ps hold (FF); worst of all paths 10.0 ps setup, 4.6 ps hold, inside the tiles 10.0 ps and 8.1 ps; clock skew 62.2 ps (SS), 36.7 ps (FF), limit 100 ps
    pin_offsets: PASS 4464 facing pin pairs, worst offset 0.000 um; 32 chain ports facing tiles, worst offset 0.000 um; channels 4.32 um between columns, 4.32 um between rows, limit 10 um
    vt_share: PASS tile 4.3%, top 3.9%, limit 35%
    utilization: PASS 57.1% after the scan swap, target 58% +- 1.5 points; 61.3% in the latest layout
    scan_shift: PASS tile: 4 of 4 chains (1643 to 1643 flops); top: 20 of 20 chains (2430 to 6572 flops)

In flat timing the registers' clock arrives from 503.8 ps
(``u_south.reset_relay[0]``) to 566.0 ps
(``u_west.g_row[1].u_launcher.u_buffer.g_entry[3].entry[114]``) at SS and
from 297.5 to 334.2 ps at FF. The worst hold of all paths, 4.6 ps, runs
from ``u_tile_r3_c3``'s force lane into the east strip's row-3 FIFO.

Against the targets of release 1.3, which release 1.4 keeps:

.. list-table::
   :header-rows: 1

   * - target
     - release 1.3 (runs 059, 060)
     - release 1.4
   * - skew across the array, at most 60 ps at SS and 45 ps at FF
     - 55.2 and 34.4 ps
     - 62.2 ps, missed, and 36.7 ps
   * - latest clock arrival at SS, no later than 575.6 ps
     - 554.3 ps
     - 566.0 ps
   * - the top's port skew at SS, at most 35 ps
     - 14.3 ps
     - 9.1 ps
   * - the top's hold cells, at most 1,637
     - 1,421 (``scripts/cell_census.py``; 1,422 in release 1.3's notes)
     - 1,534
   * - energy on the workload, tile and array
     - 42.518 and 713.40 nJ (9.8116 and 164.625 mW over 4,333.5 ns)
     - 42.504 and 713.06 nJ (9.8309 and 164.925 mW over 4,323.5 ns)

The top's setup is +11.3, +172.3 and +247.3 ps at SS, TT and FF (release
1.3: +11.2, +201.9, +260.1) and its hold +16.2, +10.0 and +5.9 ps (+13.6,
+7.3, +4.5). The tile's figures are release 1.3's, since its layout is the
same.
