Release 1.3 sign-off in the working checkout
============================================

The machine of the earlier runs was replaced before this run, with an empty
``/var/cache``, so both levels were built again from the committed files:
``make tile-views`` on eight threads rebuilt the tile in 4.5 minutes, and
its abstract, netlist and SS Liberty came out byte for byte as release
1.2's (the checksums of runs/052-handoff-manifest.csv). The top was built
with the flow of commit 007e247 (attempt V of run 057), on four threads,
and its routed DEF came out byte for byte as that of the attempt's own
build in a second work tree.

Both levels were then signed off whole with ``--record``, one after the
other, and the own checks run on the signed-off layouts.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``pia_tile``, ``signoff run signoff/pia_tile.toml --record`` (26
       minutes on four threads)
     - SIGNOFF PASS, 27 checks, the lock and the power goal included; not
       applicable: frozen, macros, antenna, rebuilt, levels, faults; record
       14 figures written
   * - ``pia_top``, ``signoff run signoff/pia_top.toml --record`` (45
       minutes on eight threads; the DRC deck finished last)
     - SIGNOFF PASS, 29 checks, the lock and the power goal included; not
       applicable: frozen, antenna, rebuilt, faults; record 14 figures
       written
   * - ``make own-checks``
     - 5 passed, 0 failed

The tile's recorded figures were written by its whole run and then lost
from the work tree by a mistaken checkout of runs/signoff.csv before the
top's run; ``signoff run signoff/pia_tile.toml --only power --record``
wrote the tile's power figure again (9.81158 mW, the same), and its other
thirteen figures are those already committed, which the whole run had
rewritten unchanged. The top's layout of attempt U' (run 057), which
differs from V only in its structure nets' length bound, had passed a whole
sign-off before, with the same 29 checks.

The own facing-pin check first failed: ``scan_out[1]`` reached its tile's
pin through a ``CKINVDCx20`` that repair had put on the chain's wire, which
the check did not take for a repeater, so it counted 31 chain ports facing
tiles against 32. The check now follows clock inverters too
(``scripts/pin_offsets.py``), and fails as before on a copy of the layout
with ``scan_out[1]`` moved 0.144 um (``scan_out[1] is off by 0.144 um from
u_tile_r0_c3/scan_out[1]``).

Excerpts of the top's report::

    setup/func/SS                0.011189 ns (at least 0), u_south.unload_valid[0]$_SDFFE_PP0P_/QN to u_east.g_row[0].u_force_fifo.count[2]$_SDFF_PP0_/D
    setup/func/TT                0.20188 ns (at least 0), egress_ready to u_east.u_egress.egress_valid[1]$_SDFFE_PP0P_/D
    setup/func/FF                0.26013 ns (at least 0), scan_lockup_17_11/Q to u_south.batch_done_west$_SDFF_PP0_/SI
    hold/func/SS                 0.013571 ns (at least 0), u_tile_r2_c3/east_force_data[105] to u_east.g_row[2].u_force_fifo.g_entry[3].entry[105]$_DFF_P_/D
    hold/func/TT                 0.007271 ns (at least 0), u_tile_r2_c3/east_force_data[82] to u_east.g_row[2].u_force_fifo.g_entry[0].entry[82]$_DFF_P_/D
    hold/func/FF                 0.004533 ns (at least 0), u_tile_r2_c3/east_force_data[82] to u_east.g_row[2].u_force_fifo.g_entry[0].entry[82]$_DFF_P_/D
    port_skew/func/SS/clk        0.014315 ns (at most 0.05), u_east.u_egress.egress_data[212]$_DFF_P_/CLK at 0.512, mean 0.4977; 0 of 532 port registers over
    port_skew/func/FF/clk        0.013834 ns (at most 0.05), u_east.u_egress.egress_data[212]$_DFF_P_/CLK at 0.3057, mean 0.2919; 0 of 532 port registers over
    slew/func/TT                 25.885 ps (at most 60), u_south.u_unload_fifo.g_entry[2].entry[378]$_DFF_P_/CLK; 0 of 9982 pins over
    drop/VDD                     0.57957 % (at most 2), 4.06 mV at u_tile_r0_c3 (347.76, 347.577)
    drop/VSS                     0.68986 % (at most 2), 4.83 mV at u_tile_r0_c0 (62.64, 347.193)
    power_mw                     164.62 (at most 164.66)
    total                        164.6 mW on the run test=workload, mode func, corner TT

The power check's figures: the top alone 7.64 mW (164.625 less the tiles'
156.985), of which the clock 1.905 mW, the flops 2.431 mW, the logic 3.303
mW; leakage 0.054 mW. The clock check's mean arrival at the registers is
497.7, 365.7 and 291.9 ps at SS, TT and FF, and its clock skew figure 60.0
ps.

The own checks, on the sign-off's layout and extraction
(``build/signoff/pia_top``)::

    flat_timing: PASS worst neighbour slack 331.0 ps setup (SS), 42.4 ps hold (FF); worst of all paths 10.0 ps setup, 3.7 ps hold, inside the tiles 10.0 ps and 8.1 ps; clock skew 55.2 ps (SS), 34.4 ps (FF), limit 100 ps
    pin_offsets: PASS 4464 facing pin pairs, worst offset 0.000 um; 32 chain ports facing tiles, worst offset 0.000 um; channels 4.32 um between columns, 4.32 um between rows, limit 10 um
    vt_share: PASS tile 4.3%, top 3.9%, limit 35%
    utilization: PASS 57.1% after the scan swap, target 58% +- 1.5 points; 61.3% in the latest layout
    scan_shift: PASS tile: 4 of 4 chains (1643 to 1643 flops); top: 20 of 20 chains (2430 to 6572 flops)

In flat timing on the sign-off's extraction the registers' clock arrives
from 499.1 ps (``u_south.g_column[0].command_slot[2]``) to 554.3 ps
(``u_east.u_egress.skid_data[228]``) at SS and from 296.9 to 331.3 ps at
FF; on the flow's own extraction (run 057) the same layout gave 54.1 and
32.2 ps.

Against the targets of release 1.3: skew across the array 55.2 ps at SS
(at most 60) and 34.4 ps at FF (at most 45); the top's port skew 14.3 ps
at SS (at most 35); 1,422 hold cells at the top (at most 1,637); latest
clock arrival 554.3 ps at SS (no later than 575.6); power 164.62 mW against
the goal of 164.66 mW, the tile 9.81 mW against 9.8116 mW; the tile's setup
at SS and hold at FF +0.42 and +2.28 ps, release 1.2's, since its layout is
the same. The top's setup at SS fell from +74.7 to +11.2 ps and its hold at
FF from +9.0 to +4.5 ps: the flavour swaps after routing spend setup down to
a 10 ps floor on the flow's extraction, and hold repair keeps a 5 ps margin.

A weakness of the flow's own reports: the detailed route stage's summary
(``reports/top_detail_route.summary``), which times the layout on the
global routes' estimates after the flavour swaps, shows -89.2 ps of setup
on the east force FIFO's count path, which the sign-off and flat timing
find at +11.2 and +10.0 ps or more. After the swaps that summary is no
judge of setup; the sign-off and the flat-timing check are.
