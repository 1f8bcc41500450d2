Top with hold repaired before and after setup repair
====================================================

Commit 29da8b8 runs the delay cells' hold repair before setup repair as
well as after it, at the tree stage and at the global route (run 045 has
the cause). The top was rebuilt from its placed stage with ``make top-gds``
(four threads) and judged by the sign-off command's checks that give the
recorded figures, with ``--record`` (``--only size, placement, routing,
power, slack, exceptions, bench, electrical, clocks, corners``), and by the
own checks on that layout. The whole sign-off of this layout is the clean
run 047.

.. list-table::
   :header-rows: 1

   * - class
     - run 043 layout
     - run 045 layout
     - this layout
   * - from synthesis
     - 20,696
     - 20,699
     - 20,555
   * - logic rebuilt by timing repair
     - 1,250
     - 1,264
     - 1,386
   * - hold cells
     - 4,695
     - 2,392
     - 1,637, all HB4
   * - buffers and resized drivers of timing and electrical repair
     - 2,838
     - 2,793
     - 2,838
   * - clock tree
     - 897
     - 897
     - 897
   * - port buffers, scan stitch, ties
     - 708
     - 708
     - 708
   * - placed cells
     - 31,084
     - 28,753
     - 28,021
   * - cell area
     - 5,622.3 um2
     - 5,515.4 um2
     - 5,467.1 um2

By stem (the first driver ahead of a chain of hold cells) the 1,637 cells
serve the force FIFO inputs from the column-3 tiles, the column capture
registers from the row-3 tiles, and the ingress records from the ports, as
before, now one or two cells a stem. The aim of at most 2,000 hold cells and
33,000 placed cells is met.

Sign-off checks run (SIGNOFF PARTIAL, 10 of 10 run passed; the record wrote
13 figures to runs/signoff.csv)::

    setup/func/SS                0.070123 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    setup/func/TT                0.19531 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    setup/func/FF                0.26432 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    hold/func/SS                 0.027116 ns (at least 0), u_south.u_sequencer.command_slot[0]$_DFFE_PP_/QN to u_south.u_sequencer.track_row[3]$_DFF_P_/SI
    hold/func/TT                 0.014619 ns (at least 0), u_south.u_sequencer.command_slot[0]$_DFFE_PP_/QN to u_south.u_sequencer.track_row[3]$_DFF_P_/SI
    hold/func/FF                 0.008975 ns (at least 0), u_west.g_row[0].u_launcher.u_buffer.g_entry[6].entry[106]$_DFF_P_/QN to u_west.g_row[0].u_launcher.u_buffer.g_entry[6].entry
    port_skew/func/SS/clk        0.033645 ns (at most 0.05), u_west.g_ingress[1].record[71]$_DFF_P_/CLK at 0.3888, mean 0.4225; 0 of 532 port registers over
    slew/func/TT                 25.369 ps (at most 60), u_south.u_unload_fifo.g_entry[0].entry[257]$_DFF_P_/CLK; 0 of 9978 pins over

Power at TT with the workload's activity 176.86 mW, wire length 451,474 um,
no router violation.

Own checks on the same layout (``make own-checks
CHECK_TOP_SIGNOFF=build/signoff_only/pia_top``): all five pass.

- flat timing: worst neighbour setup +284.9 ps at SS, hold +35.6 ps at FF;
  worst of all paths +13.4 ps setup and +6.5 ps hold, both inside the
  tiles; the array's skew 63.7 ps at SS and 41.1 ps at FF;
- pin offsets 0.000 um on 4,464 facing pairs, channels 4.32 um;
- SLVT share tile 11.1%, top 2.1%; tile utilization 57.2%;
- scan shift 4 of 4 tile chains and 20 of 20 top chains.
