H-tree branch lengths when only the strips' tree changes
=======================================================

The implementation plan holds the H-tree's wires to corridors so that every
way from the H-tree's root to a tile's clock pin has the same length, and so
that a change in the strips' tree does not move them. This run measures
both on release 1.3's flow, attempt V of run 057.

Two layouts were built from synthesis, on four threads each, from the same
files but one setting: the second builds the strips' local trees from LVT
buffers (``strip_clock_cells`` of ``BUFx4f`` to ``BUFx16f`` in LVT) in place of
SLVT ones. That changes the strips' trees, their lift cells and pads, the
cells and wires of the strips' logic around them, and nothing above the
strips' heads. ``make top-clock-lengths`` read each routed DEF
(``scripts/clock_tree_report.py lengths``) and ``clock_tree_report.py compare``
compared the two.

Each way from the H-tree's root to a tile's pin, in the first layout:

.. list-table::
   :header-rows: 1

   * - level
     - corridor
     - routed
   * - root to crossing (west, east)
     - 95.0 um
     - 95.652, 94.980 um
   * - crossing to quarter
     - 95.0 um
     - 95.630 to 96.794 um
   * - quarter to tile driver
     - 95.0 to 95.1 um
     - 94.644 to 97.630 um
   * - driver to the tile's pin
     -
     - 5.670 to 6.486 um
   * - root to pin
     -
     - 291.784 to 295.746 um: spread 3.96 um, mean 293.09 um

With the routers bound at 5% over the corridors (attempt U' of run 057) the
spread was 7.16 um, 5.5 um of it in the run from the west north quarter to
``u_tile_r1_c0``'s driver.

The comparison, H-tree and feed nets only (the strips' nets differ by
design):

.. list-table::
   :header-rows: 1

   * - net, load
     - SLVT strips
     - LVT strips
     - change
   * - ``tile_clock_west_south_out``, driver of ``u_tile_r2_c0``
     - 96.564 um
     - 99.574 um
     - +3.010 um
   * - ``tile_clock_west_south_out``, driver of ``u_tile_r3_c0``
     - 95.520 um
     - 98.328 um
     - +2.808 um
   * - ``tile_clock_east_south_out``, driver of ``u_tile_r3_c2``
     - 95.778 um
     - 96.418 um
     - +0.640 um
   * - ``tile_clock_east_out``, to the two east quarters
     - 96.638, 95.630 um
     - 96.500, 95.784 um
     - -0.138, +0.154 um
   * - ``clock_root_out``, root to the feed cell
     - 84.488 um
     - 84.044 um
     - -0.444 um
   * - the pin nets of ``u_tile_r0_c2`` and ``u_tile_r3_c0``
     - 5.670, 6.444 um
     - 5.758, 6.486 um
     - +0.088, +0.042 um

Every other H-tree net is the same to 0.01 um: the root net, the west
crossing and the west north quarter; six of the sixteen ways end to end
(``u_tile_r0_c0``, ``r0_c1``, ``r1_c0``, ``r1_c1``, ``r2_c1`` and ``r3_c1``)
are the same to 0.01 um, the eight of the east half within 0.8 um. The
second layout's spread is 5.91 um.

So the H-tree is held to its corridors, but not to the micron. The two runs
of the west south quarter into column 0 moved by about 3 um (1%), because
the column-0 drivers stand on the strip's edge, inside the west strip's
logic (the launchers' FIFO entries and their wires around the drivers of
``u_tile_r1_c0`` and ``u_tile_r2_c0``), and the router makes room for the
drop from M7 to the driver's pin differently when that logic changes. 3 um
of these wires is about 0.3 ps at SS. The plan's aim, that a change in the
strips' tree leaves each branch's length unchanged, is met to 0.01 um for
the west north quarter, to 0.8 um for the east half, and missed by up to
3 um on the west south quarter; it is listed in the README's open items. Pre-routing the runs into
column 0 as fixed wires was not tried.
