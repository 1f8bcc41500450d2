Release run: make signoff from a fresh clone
=============================================

A fresh clone of commit d3c86e6, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release``: both levels from RTL to GDS,
the sign-off command on each with the release bars, then the own checks.
It took 98 minutes on eight threads. An earlier clean run with ``--release
--record`` stopped at each level at once, since the sign-off command refuses
to record in a release run (run 043).

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``pia_tile``, sign-off with ``--release``
     - SIGNOFF PASS, 27 checks; not applicable: lock (no lock folder beside
       the clone), frozen, macros, antenna, rebuilt, levels, faults; record
       16 of 16 figures within 2% of runs/signoff.csv
   * - ``pia_top``, sign-off with ``--release``
     - SIGNOFF PASS, 29 checks; not applicable: lock, frozen, antenna,
       rebuilt, faults; record 16 of 16
   * - own checks
     - flat timing, pin offsets, SLVT share and utilization pass; the scan
       shift stopped on the top's chain 0 (see below)

The top's chain 0 leaves ``u_tile_r0_c3`` through 17 inverters and buffers
of repair before its ``scan_out`` port, and the scan shift check followed at
most 16. Commit 3646570 raises that bound to 64. The check, run again in the
same clone on the same netlist: 20 of 20 top chains and 4 of 4 tile chains
shifted and gave the pattern back after exactly their length (2,445 to 6,568
flops).

Excerpts of the top's report::

    setup/func/SS                0.04844 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    output_setup/func/SS         0.27068 ns (at least 0), u_east.u_egress.egress_data[240]$_SDFF_PP0_/QN to egress_data[240]
    hold/func/SS                 0.024994 ns (at least 0), u_south.g_column[3].captured[95]$_DFF_P_/QN to u_south.g_column[3].captured[96]$_DFF
    output_hold/func/SS          0.11572 ns (at least 0), u_east.u_egress.egress_data[19]$_DFF_P_/QN to egress_data[19]
    min_period/func/SS           0.013345 ns (at least 0), u_tile_r0_c0/clk
    setup/func/TT                0.18122 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    output_setup/func/TT         0.33491 ns (at least 0), u_east.u_egress.egress_data[240]$_SDFF_PP0_/QN to egress_data[240]
    hold/func/TT                 0.012751 ns (at least 0), u_south.g_column[3].captured[95]$_DFF_P_/QN to u_south.g_column[3].captured[96]$_DFF
    output_hold/func/TT          0.078827 ns (at least 0), u_east.u_egress.egress_data[19]$_DFF_P_/QN to egress_data[19]
    min_period/func/TT           0.30228 ns (at least 0), u_tile_r0_c0/clk
    setup/func/FF                0.25361 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    output_setup/func/FF         0.36932 ns (at least 0), u_east.u_egress.egress_data[240]$_SDFF_PP0_/QN to egress_data[240]
    hold/func/FF                 0.007265 ns (at least 0), u_south.g_column[3].captured[95]$_DFF_P_/QN to u_south.g_column[3].captured[96]$_DFF
    output_hold/func/FF          0.057684 ns (at least 0), u_east.u_egress.egress_data[19]$_DFF_P_/QN to egress_data[19]
    min_period/func/FF           0.44453 ns (at least 0), u_tile_r0_c0/clk
    tree/func                    9994 clock pins
    port_skew/func/SS/clk        0.032151 ns (at most 0.05), u_west.g_ingress[1].record[66]$_DFF_P_/CLK at 0.3908, mean 0.423; 0 of 532 port re
    slew/func/TT                 24.613 ps (at most 60), u_east.g_row[3].u_force_fifo.g_entry[2].entry[94]$_DFF_P_/CLK; 0 of 9978 pins over
    port_skew/func/TT/clk        0.024999 ns (at most 0.05), u_west.g_ingress[1].record[66]$_DFF_P_/CLK at 0.295, mean 0.32; 0 of 532 port regi
    port_skew/func/FF/clk        0.021575 ns (at most 0.05), u_west.g_ingress[1].record[66]$_DFF_P_/CLK at 0.2431, mean 0.2647; 0 of 532 port r
    drop/VDD                     0.62171 % (at most 2), 4.35 mV at u_tile_r0_c3 (347.76, 347.577)
    drop/VSS                     0.73886 % (at most 2), 5.17 mV at u_tile_r0_c0 (62.64, 347.193)
    all                          100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control                      95 % (at least 70), 19 of 20 caught (1 others proved equivalent); see /var/cache/nakusp-pia/release/build/sign
    bench_pairs_per_cycle        16 (at least 15.9)
    bench_latency_cycles         28 (at most 28)
    die_area_um2                 1.6311e+05 (at most 1.6311e+05)
    gds/wires                    0 wires, vias or pins of the database are missing from the GDS
    gds/cells                    0 cells differ between the GDS and the database
    deck                         ran 258 rules; markers in /var/cache/nakusp-pia/release/build/signoff/pia_top/drc/violations.txt

Own checks::

    flat_timing: PASS worst neighbour slack 285.8 ps setup (SS), 35.6 ps hold (FF);
                 clock skew 63.9 ps (SS), 40.1 ps (FF), limit 100 ps
    pin_offsets: PASS 4464 facing pin pairs, worst offset 0.000 um; channels 4.32 um
    vt_share: PASS tile 11.1%, top 1.7%, limit 35%
    utilization: PASS 57.2% after the scan swap, target 58% +- 1.5 points
    scan_shift: PASS tile: 4 of 4 chains; top: 20 of 20 chains (with commit 3646570)

The tile's report matches run 043 figure for figure. ``make handoff`` in the
same clone then wrote the views and the stand-alone SDCs, with a manifest
that gives each level the verdict of the report that read the same DEF and
GDS (see below). CI (``.ci/run``) from a fresh clone of d3c86e6 with an empty
HOME passed 11 of 12 steps: the own equivalence check of the stitched tile
was inconclusive with the lockup latches between clock branches. Commit
bbffc47 makes them wires in the check's copy of the netlist, and CI passed
12 of 12 steps there in 16 minutes.

The hand-off manifest (``make handoff`` in the clone, at commit 3646570, whose
build inputs are those of d3c86e6: 22 views, the work tree clean, each level
judged PASS by the report that read its DEF and GDS); file, bytes, the head
of its SHA-256 and the verdict::

    pia_tile.gds            42,707,608  0e41e15272b0c787  PASS
    pia_tile.lef               126,520  b7b47bc0e3d8dbf0  PASS
    pia_tile.v               3,609,701  f321d9f881f7783e  PASS
    pia_tile_SS.lib          1,991,904  832aaef7abfd9f3f  PASS
    pia_tile_SS.spef        29,174,234  79eb91b144dd1f81  PASS
    pia_tile_TT.lib          2,031,818  97c99d677339a7c9  PASS
    pia_tile_TT.spef        29,174,277  150570dff9a37b6b  PASS
    pia_tile_FF.lib          2,030,558  d371fc377e82057a  PASS
    pia_tile_FF.spef        29,174,361  72d25fe9c6669904  PASS
    pia_tile_func.sdc          333,577  69f3541e49b93e39  PASS
    pia_tile_shift.sdc         334,440  a337e593f98c7dd9  PASS
    pia_top.gds            155,192,466  502eedc0f8c11f7c  PASS
    pia_top.lef              7,083,194  a28124e64d5fe7c1  PASS
    pia_top.v                7,703,525  a41054dd09d5eb61  PASS
    pia_top_SS.lib           1,554,122  2fb6b4eed1d4920e  PASS
    pia_top_SS.spef         66,460,055  865961a62cb60f64  PASS
    pia_top_TT.lib           1,532,948  5b61e369b86b8545  PASS
    pia_top_TT.spef         66,460,192  012e852f9101c9fc  PASS
    pia_top_FF.lib           1,490,682  3d743007d79ae8f6  PASS
    pia_top_FF.spef         66,460,205  e3b9dd2132c36a90  PASS
    pia_top_func.sdc           277,931  c0309f1753658f4d  PASS
    pia_top_shift.sdc          277,696  b8d6b17df963343f  PASS
