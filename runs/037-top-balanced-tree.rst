Top on the new tile: reset pin and a balanced clock tree
========================================================

The top was built again on the views of the tile of run 036, with the egress
valid bits on ``rst_n`` straight from the pin (commit b06aeae).

Reset pin
---------

A trial on the earlier tile views (build folder ``top_try``) put the new path
from ``rst_n`` to the egress valid bits at +0.4 ps at SS after the tree
stage. It runs from the pin in the middle of the west edge down the west
strip, along the south strip and up the east strip, through 13 buffers (442
ps). With the pin moved down the west edge to the height of the egress band
(commit f8b1205), the same stage gave +42.9 ps, and the path left the list
of the worst five.

Clock tree
----------

The first top on the new tile routed clean with setup +57.2 ps at SS, but
the sign-off's slack check failed hold at FF by 11.5 ps on 12 ends, all on
the force lane from ``u_tile_r1_c1`` to ``u_tile_r1_c2``::

    tile_clock_west_north/Y  0.1246   tile_clock_r1_c1/Y  0.1504   u_tile_r1_c1/clk  0.1509
    tile_clock_east_north/Y  0.1432   tile_clock_r1_c2/Y  0.2166   u_tile_r1_c2/clk  0.2173
    fail hold/func/FF: -0.011513 ns, u_tile_r1_c1/east_force_data[82] to u_tile_r1_c2/west_force_data[82]

The H-tree's branch points stood at the channel crossings, but the tiles'
clock pins sit on their west edges, so the drivers of columns 0 and 2 hung
95 um further from their branch than those of columns 1 and 3. The new
tile's inputs keep 1.8 ps of hold, against 10 ps before, and no longer
covered the 66 ps between the two drivers at FF. The root and branch points
now lie halfway between the drivers they feed, on the row channels (commit
805d299), and the top was rebuilt from the tree stage.

.. list-table::
   :header-rows: 1

   * - top, sign-off slack check
     - setup at SS
     - hold at FF
   * - branch points at the crossings
     - +57.2 ps
     - -11.5 ps
   * - balanced branch points
     - +42.6 ps
     - +6.9 ps

The own flat timing across both levels then gave a worst neighbour-path
setup of +327.2 ps at SS and hold of +13.5 ps at FF, and 71.5 ps of skew
over every register of the array at SS (44.6 ps at FF).
