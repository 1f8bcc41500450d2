Top hold cells: the slowest delay cell alone
============================================

The top of run 043 kept 4,695 hold cells (run 041). Tracing each hold
cell back to the first driver that is not one (the stem) showed that the
repair already builds one chain a stem, at the stem, shared by all the
stem's ends: 1,377 stems held the 4,695 cells, 3.4 a stem. Most chains were
strings of the smallest cells, HB1 to HB3 and BUFx2; for instance the force
FIFO input of ``u_tile_r1_c3/east_force_data[40]`` passed HB3, HB2, HB1 and
HB1 before the four FIFO entries. The repair takes the smallest cell that
serves. At FF with a light load HB4 gives about 34 ps against 12 ps for HB1,
three times the delay for 1.75 times the area (0.102 against 0.058 um2), so
one HB4 does what three or four small cells did.

Trials at the global route, each from the same placed top
(``7_detail_place.odb``, which none of these changes touches), four threads:

.. list-table::
   :header-rows: 1

   * - hold repair
     - hold cells
     - placed cells
     - setup SS, hold FF at the global route
   * - HB1 to HB4 freed (the flow of run 043)
     - 4,695
     - 31,084
     - +36.1 ps, +7.2 ps
   * - HB4 freed, other buffers free
     - 3,775 (1,684 BUFx2, 1,220 BUFx4, 871 HB4)
     - 30,139
     - +67.4 ps, +8.0 ps
   * - HB3 and HB4 freed, other buffers free
     - 3,727
     - 30,089
     - +44.9 ps, +7.9 ps
   * - HB4 alone, other buffers barred while hold repair runs (commit b626fe7)
     - 2,392 (1,834 HB4, 359 BUFx2, 199 BUFx4)
     - 28,753
     - +42.1 ps, +5.7 ps
   * - HB3 and HB4 alone, other buffers barred
     - 2,932
     - 29,291
     - +23.5 ps, +7.7 ps
   * - HB4 alone, before setup repair and after it (commit 29da8b8)
     - 1,637 (all HB4)
     - 28,021
     - +52.1 ps, +8.6 ps

With other buffers free the repair still took BUFx2 and BUFx4, the smallest
that served. ``flow/hold_repair.tcl`` therefore bars every other buffer
while hold repair runs and frees them again after it.

The 558 BUFx2 and BUFx4 that stayed with commit b626fe7 were there at the
tree stage before the delay cells' repair ran: setup repair also mends the
hold misses that it meets, with the buffers it may use, and it found 54 and
then 302 ends there. Commit 29da8b8 runs the delay cells' repair before
setup repair as well as after it, and every hold cell is then an HB4.

Whole sign-off of commit b626fe7
--------------------------------

The top of commit b626fe7 (2,392 hold cells, 28,753 placed cells, cell area
5,515.4 um2) went through the top's whole sign-off with ``--record``:
SIGNOFF PASS, 29 checks (not applicable: frozen, antenna, rebuilt, faults,
record). Excerpts::

    setup/func/SS                0.050458 ns (at least 0), rst_n to u_west.ingress_rows[6]$_SDFF_PP0_/D
    setup/func/TT                0.19015 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    setup/func/FF                0.26247 ns (at least 0), egress_ready to u_east.u_egress.u_skid_gate.u_icg/ENA
    hold/func/SS                 0.024335 ns (at least 0), rst_n to u_west.u_reset.reset_sample$_DFF_P_/D
    hold/func/TT                 0.013139 ns (at least 0), u_south.g_column[3].captured[95]$_DFF_P_/QN to u_south.g_column[3].captured[96]$_DFF_P_/SI
    hold/func/FF                 0.007658 ns (at least 0), u_south.g_column[3].captured[95]$_DFF_P_/QN to u_south.g_column[3].captured[96]$_DFF_P_/SI
    port_skew/func/SS/clk        0.028877 ns (at most 0.05), u_west.g_ingress[1].record[66]$_DFF_P_/CLK at 0.3916, mean 0.4204; 0 of 532 port registers over
    slew/func/TT                 24.644 ps (at most 60), u_east.g_row[3].u_force_fifo.g_entry[2].entry[68]$_DFF_P_/CLK; 0 of 9978 pins over
    drop/VDD                     0.62157 % (at most 2), 4.35 mV at u_tile_r0_c3 (347.76, 347.577)
    drop/VSS                     0.73886 % (at most 2), 5.17 mV at u_tile_r0_c0 (62.64, 347.193)
    all                          100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control                      95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Power at TT with the workload's activity: 176.92 mW, against 176.96 mW
before; the hold cells switch with the few data that pass them. The own
checks on the same layout all passed: flat timing gave a worst neighbour
setup of +225.9 ps and hold of +34.6 ps, the worst of all paths +13.4 ps
setup at SS and +6.1 ps hold at FF (a scan input into ``u_tile_r1_c0``),
and the array's skew 66.3 ps at SS and 38.5 ps at FF.

The layout of commit 29da8b8 is signed off in run 046.
