Top placement by blocks
=======================

With the relays of run 020 in the RTL, the top meets the clock at SS after detailed placement with 110 ps to
spare, on the routed tile's abstract and SS view, 5% derates, 30 ps of setup uncertainty and ideal clocks. Hold
has 23 ps to spare. A trial global route has no overflow.

Floorplan
---------

Each strip is cut into boxes along its length, one for each block, and global placement keeps every block in
its box. Cells are matched to blocks by their names, which now keep the hierarchy of the strips' main modules. A
gate with no block of its own joins the block that all its loads belong to, and port buffers and ties join the
block of most of their neighbours.

- West strip: a band for each row, level with its tiles, and a middle band for the ingress, the reset stretch
  and the first egress reset relay, level with the channel between rows 1 and 2. The ingress pins lie within
  60 um of that channel.
- South strip: the command and capture registers of columns 0 to 2 under each column's bus pins, two reset
  relays under the west parts of columns 1 and 2, and the unload FIFO, its output registers, the sequencer and
  the column 3 registers at the east end (131 um).
- East strip: a band for each row's force FIFO and a middle band for the merge and the egress stage, level with
  the channel between rows 2 and 3, with the egress pins within 60 um of it.
- Corners: the south-west corner holds the second egress reset relay, the last batch done relay and the first
  reset relay, the south-east corner the third egress reset relay, the first batch done relay and the last reset
  relay. Every hop between relays then runs straight along one strip, so no estimate puts a repeater over a tile.

The east strip grew from 10.8 to 15.12 um and the south strip from 6.48 to 15.12 um, so the die is now
408.24 x 393.12 um. Tiles stay at the 95.04 um pitch on the 8.64 um grid.

Scan
----

The strip chains walk the flops along the U of the strips, from the north end of the west strip south, east
along the south strip and north through the east strip, in bands of 1.08 um crossed alternately. The four chains
take turns along the walk, so each runs the whole U beside the others, from ports at the north end of the west
edge to ports at the north end of the east edge. Each has 2,479 or 2,480 flops and ends in a lockup latch. The
longest link is 57 um, from a repair buffer on a flop's output; the check fails any link over 80 um.

The scan enable gets a tree of its own before placement: 13 trunk buffers along the middle lines of the strips,
at most 100 um apart, a leaf for each block, and a BUFx16f for each tile pin at the mouth of the channel that
reaches it by the shortest way. The wires to tiles r0_c2 and r1_c2 are the longest, 237 um, and read 404 ps of
slew against the pins' 319 ps on the estimate's average wire. Kept to M6 and M7, they read 166 and 161 ps.

.. list-table::
   :header-rows: 1

   * - tile input pins
     - worst slew (ps)
     - limit (ps)
   * - ``scan_en``
     - 165.5
     - 318.6
   * - ``south_unload_cmd``
     - 75.2
     - about 280
   * - lane pins between tiles
     - 85.7
     - about 305

Routing
-------

The row-0 tiles' column bus inputs are tied to zero at the die's north edge, where no row stands. The repair
had given each of the 452 pins a tie of its own in the strips, whose wires filled the edge. Each of these tiles
now has one tie at the top of the nearest strip and one wire along the edge.

The first trial route foretold 11,364 violations in the detailed route, nearly all where the unload words and
the rows' force records climbed into the egress band between rows 1 and 2. A wider east strip with the band a
row lower brought the tightest spot down to 119% of what the router fills with ease, with no overflow::

    Total          9714303        796425            8.20%             0 /  0 /  0
    [INFO GRT-9041] The design will route. The tightest area, (255.4, 4.6) (257.6, 6.8) um, asks for 119% ...

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - hold (ps)
     - trial route
   * - 018
     - before the relays
     - -218.8
     - 19.0
     -
   * - 021
     - block boxes, corner relays, scan enable tree, U chains
     - 96.5
     - 21.1
     -
   * - 022
     - tile scan enable wires on M6 and M7, one tie for each row-0 tile
     - 127.5
     - 21.4
     - crowded at the egress band
   * - 023
     - east strip 15.12 um, egress band a row lower
     - 109.6
     - 23.1
     - no overflow

The worst paths are now inside the strips: the unload FIFO's read pointer to its output registers (110 ps) and
the row 0 force FIFO to the egress register (118 ps). The longest driver-to-load distance of any net is the
clock's, which has no tree yet; after it come the two scan enable tile wires and the row-0 tie along the north
edge (190 um). ``make ci-top`` checks, among the rest, that no cell but taps stands in a channel or over a tile.

Open
----

- The clock tree, and whether clock buffers in the channels keep the tiles' clock pins within their slew.
- Scan enable slew at the tile pins on routed wires, and the four-state reset run.
- Hold at FF, which no stage has timed yet.
