Tile power: breakdown, clock tree, gates and flavours
=====================================================

Release 1.1 spends 10.52 mW in ``pia_tile`` and 176.9 mW in ``pia_top`` with
its sixteen tiles, on the bench's ``workload`` run at TT. The sign-off counts
every tile at the power of ``u_tile_r0_c0``. Release 1.2 aims at 9.47 mW and
159.2 mW.

Breakdown of release 1.1
------------------------

``scripts/power_breakdown.py`` (``make power-breakdown``) reads the
sign-off's ``power/instances.tsv`` and final netlist of each level, here of
a rebuild of 424df41 (the layouts of run 047) with the sign-off's power
check alone, which counts the top's own cells (8.50 mW) and leaves the
tiles to their own run. The rebuilt tile gave the same netlist and the same
power table, file for file, as the build of that commit in the session of
run 047, and its slack check gave hold at FF of +2.261 ps and setup at SS
of +2.57 ps, the figures that runs/signoff.csv holds for run 047. The tile's
layout repeats exactly at the pinned thread count: the README's +2.27 ps for
run 047 was a rounding of the same 0.002261 ns. Leakage is a class of its
own; the other classes count internal and switching power.

.. list-table::
   :header-rows: 1

   * - class
     - tile cells
     - tile mW
     - top cells
     - top mW
     - array mW
   * - clock tree
     - 421
     - 1.957
     - 897
     - 1.891
     - 33.20
   * - clock gates
     - 92
     - 0.192
     - 61
     - 0.033
     - 3.11
   * - flops
     - 6,568
     - 3.906
     - 9,914
     - 3.101
     - 65.60
   * - lockup latches
     - 182
     - 0.044
     - 64
     - 0.012
     - 0.72
   * - hold cells
     - 603
     - 0.048
     - 1,637
     - 0.100
     - 0.86
   * - combinational
     - 19,346
     - 4.286
     - 15,448
     - 3.318
     - 71.89
   * - leakage
     -
     - 0.089
     -
     - 0.046
     - 1.47
   * - total
     - 27,212
     - 10.523
     - 28,021
     - 8.500
     - 176.86

By unit the pair pipeline takes 6.02 mW of the tile (2.29 mW in its 1,391
flops, 3.18 mW in its logic, 0.56 mW in its clock), the free clock root
0.76 mW and the resident bank 0.67 mW. In the top the west strip takes
4.07 mW, the east strip 2.31 mW and the south strip 1.19 mW, of which the
column capture registers about 0.84 mW with their tree. The whole breakdown,
by class, unit and level, is in ``runs/048-breakdown-release-1.1.md``.

Per flop, the table shows what a clock edge costs: the unload register's
113 flops, which load zero in nearly every cycle, draw 1.26 uW each with no
data switching at all, and the pipeline's 1.6 to 1.8 uW.

Stage estimates
---------------

``make tile-stage-power STAGE=...`` plays the workload's ports of the
measured tile, recorded from the RTL bench, through a stage's netlist and
reports power by class at TT with placement wires. On the routed tile of
release 1.1 it gave 10.73 mW against the sign-off's 10.52 mW; with the
sign-off's extracted wires every class fell within 0.5%, so the difference
is the wire estimate. Trials at the clock tree stage, all from the same
placement of release 1.1's RTL unless marked:

.. list-table::
   :header-rows: 1

   * - trial
     - clock cells
     - latency at SS, ps
     - clock tree mW
     - total mW
   * - release 1.1: SLVT BUFx12f to BUFx24, leaves of about 17 pins
     - 421
     - 173 to 189
     - 2.03
     - 10.69
   * - LVT BUFx4f and BUFx6f leaves of up to 32 pins
     - 608
     - 204 to 219
     - 1.68
     - 10.43
   * - the same with clock gates copied by the tree builder
     - 669
     - 208 to 221
     - 1.83
     - 10.67
   * - LVT BUFx12f and BUFx16f leaves of up to 40 pins, slew 55 ps
     - 382
     - 199 to 221
     - 1.86
     - 10.60
   * - LVT BUFx4f and BUFx6f leaves of up to 48 pins, slew 45 ps
     - 668
     - about 210
     - 1.63
     - 10.36
   * - LVT leaves of 32 pins, placement and repair pricing the workload
     - 567
     - about 210
     - 1.60
     - 10.16
   * - new RTL, LVT leaves of 48 pins, pricing
     - 707
     - 209 to 220
     - 1.62
     - 9.85
   * - new RTL, the same without pricing
     - 753
     - about 210
     - 1.67
     - 10.09
   * - new RTL, SLVT BUFx12f and BUFx16f leaves of up to 64 pins, slew 60 ps, pricing
     - 261
     - 166 to 179
     - 1.61
     - 9.82
   * - the same with LVT leaves
     - 432
     - 205 to 217
     - 2.00
     - 10.16

Weak LVT leaves cut the buffers' own power but need two to three times the
cells, longer wires and 30 to 40 ps more latency, which the tile's port
paths pay at SS. Strong SLVT leaves of up to 64 pins give the smallest tree
and the shortest latency, and were kept. Copying clock gates into the tree
added cells. Pricing the workload's power in placement and repair took
0.24 mW, mostly in the logic, and took the SLVT share after placement from
11% to 5%. Pricing only in placement, with registers lined up for their
clock (``area_per_power`` of 1), lost 5 ps more at global route; an
``area_per_power`` of 0.5 in every stage took the SLVT share to 26% and the
tile to 10.27 mW.

``repair_timing -recover_power`` after global routing changed nothing: it
takes back a recovery that costs slack, and the port paths were still
short. Every flop swapped to RVT on one clock tree stage gave 0.21 mW less,
which the swaps after routing now take where setup allows.

Routed tiles
------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - estimate mW
     - sign-off
   * - r2
     - SLVT leaves of 64, no inner lockup latches, unload and column-0
       gates, flavour swaps after routing (25 ps)
     - 9.64
     - 9.46 mW; setup -1.2 ps at SS, hold +1.5 ps at FF
   * - r4
     - also the issue register's atom fields and the pipeline's charge path
       gated, the unload register cleared while nonzero, swaps at 20 ps,
       faster flavours on paths under 12 ps
     - 9.28
     - setup +0.4 ps at SS, hold +2.3 ps at FF
   * - r5
     - also no port buffers on the column bus inputs
     - 9.32
     - failed the port-buffer check (57 ports)
   * - r6
     - BUFx6f port buffers there instead, kept from repair
     - 9.47
     - setup -1.3 ps at SS
   * - r7
     - r4's flow again, which release 1.2 keeps; the same layout as r4
       (8,254 and 394 swaps, the same views)
     - 9.28
     - run 049

The tile's worst paths are port paths: the column bus feedthrough with its
120 ps and the lane inputs with their 150 ps inside the tile. Each layout
lands them within a few picoseconds of zero, and the two trials that gave
them more room lost it elsewhere (r6 by hold buffers on a lane input).
Release 1.2 keeps r4's flow, whose setup at SS of +0.4 ps is below
release 1.1's +2.57 ps: the same port paths, with the repairs now also
pricing power.

The after-routing swaps took 8,254 cells to a slower flavour and 394 to a
faster one in r4; 940 of the pipeline's 1,391 flops are RVT.

Column 1
--------

The sign-off measures a column-0 tile, whose west force lane is idle. Played
with the ports of ``u_tile_r0_c1`` (``POWER_TILE=dut.u_tile_r0_c1``), the
routed tile of release 1.1 estimates 11.12 mW and r7 9.98 mW, against 10.73
and 9.28 mW with the measured tile's ports. So the tiles of columns 1 to 3
save about 10%, and the column-0 tiles about 13.5%. Summed by column, the
sixteen tiles estimate 176.4 mW in release 1.1 and 156.9 mW in release 1.2,
11% less.

Not run
-------

- No bench runs the function after a scan shift without a reset.
