Top placed timing at SS
=======================

The top was placed on the tile's own abstract (88.56 um square) and slow timing view, both written from the
tile's placed layout. It misses the 1,000 ps clock by 219 ps at SS, with 5% derates, 30 ps of setup
uncertainty and ideal clocks. Hold has 19 ps to spare. Every miss is on a path that crosses the die.

Floorplan
---------

The tile pitch is the least multiple of 8.64 um that leaves a channel, so the 88.56 um tile sits at 95.04 um
with 6.48 um channels, and the die is 399.60 x 384.48 um. The strips are sized at 55% for their cell area after
the scan swap. The array's corner stays on the 8.64 um grid, which leaves the west strip 15.12 um wide and the
east and south strips 6.48 um.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - WNS (ps)
     - TNS (ps)
   * - floorplan
     - 20,978
     - 4,049.3
     -
     -
   * - scan swap
     - 20,978
     - 4,770.4
     -
     -
   * - global placement
     - 28,125
     - 5,456.5
     - -1,276.2
     - -208,805.0
   * - scan stitching
     - 28,133
     - 5,457.8
     - -1,284.2
     - -212,425.9
   * - detailed placement
     - 29,745
     - 5,593.1
     - -218.8
     - -1,526.0

Synthesis gave 20,994 cells, 9,891 of them registers, and estimated -105 ps. The cells fill 52.6% of the strips
after detailed placement, and the four strip chains hold 2,472 or 2,473 flops each.

Failing paths
-------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - WNS (ps)
   * - ``u_south.out_second_word``
     - ``u_east.u_egress.egress_data``, ``skid_data``
     - -218.8
   * - ``rst_n``
     - ``u_east.u_egress.egress_valid``, ``skid_valid``, ``u_east.flush``
     - -208.6
   * - ``u_south.out_first_word``
     - ``u_east.u_egress.skid_data``
     - -67.5
   * - a west launcher flop
     - the SI of an east force FIFO flop, on a strip chain
     - -57.1

No buffer may stand over a tile or in a channel, and signals can cross a tile only north to south on M7. The
repair's buffers on these nets were placed over the tiles and then legalized into the nearest strip, which left
one hop of 374 um through a channel::

    958.27  314.95  876.73 ^ load_slew15963/A (BUFx3_ASAP7_75t_R)

Twelve pins of the top's own cells also break the slew limit of 320 ps (1,037 ps at worst). The raw ``rst_n``
must reach the egress register within its cycle, so it cannot be pipelined. The generic stitch walks each band
of flops from west to east, so every strip chain crosses the array once, which shift mode forgives but the slew
limit does not. With the 79.92 um scratch view the same flow missed by 29 ps, on ``rst_n`` alone (run 017).

The tile pins that face each other across a channel meet in one straight wire. Still, 19 tile input pins see up
to 445 ps of slew against limits near 305 ps: lane pins driven by the neighbouring tile, and ``scan_en`` and
``south_unload_cmd`` pins driven from the strips.

Checks
------

The early sign-off on the placed DEF, with a scratch configuration and a scratch 86.40 um tile whose three
views differ, passed all that it judges::

    PASS  exceptions   3 of 3 items passed, 123 s
    PASS  constrained  19 of 19 items passed, 123 s
    PASS  sdc          20 of 20 items passed, 123 s
    SIGNOFF PARTIAL pia_top_try (not signed off): 5 passed; ...

With one file for all three corners it fails ``sdc``, since a view that is the same at every corner counts as
typical and wants 10% derates. A trial global route on that placement had no overflow, with 3.0% of the die
above the detailed router's capacity, the worst at the north end of the west strip. ``make ci-top`` took 50 s
from the RTL on four threads.

Open items
----------

- Nets that cross the array need repeaters in the horizontal channels, or a way round through the south strip.
- The strip chains should follow the strips from west through south to east, so that none crosses the array.
- The unload FIFO's output registers want the east end of the south strip.
