Top clock tree and routing
==========================

The placed top of run 023 went through the clock tree, global and detailed routing and the GDS merge with the
tiles, on the routed tile's views. The router leaves no violation. Sign-off passes setup and hold in both modes
at every corner, the clock checks, the electrical limits and LVS; DRC has not finished on the final layout.

Clock tree
----------

The tree builder alone gave each tile's clock pin a leaf of its own, balanced within 19 ps on placement
estimates. After global routing the pins spread over 90 ps at SS (241 to 376 ps at FF), since some branches
wound through the channels, and the credit paths between neighbouring tiles missed hold by 53 ps at FF.
``repair_clock_tree`` on the global routes changed nothing.

The tiles now get an H-tree of their own before the tree builder runs. Its root stands where the channels
between columns 1 and 2 and rows 1 and 2 cross, a branch goes to the crossings west and east of it, one north
and one south from each of these, and from each quarter point a driver stands beside each of the four nearest
tiles' clock pins, in the channel or, for column 0, in the west strip. These cells are fixed and kept from
repairs, and the tree builder leaves their nets out while it balances the strips' registers against them, the
tiles' insertion delays included.

.. list-table::
   :header-rows: 1

   * - tile clock pins after the tree
     - SS (ps)
     - FF (ps)
   * - columns 1 and 3
     - 441.8 to 443.0
     - 213.5 to 214.4
   * - columns 0 and 2
     - 476.6 to 477.7
     - 241.5 to 242.3

The 35 ps between the near and the far columns is the run west along the channel from each quarter point. It
costs hold on the eastbound lane from columns 1 to 2 and on the westbound credits from columns 1 to 0, which
sign-off still passes.

The channels open for the tree and close behind it, with gaps for its cells. A tie that the tree's repair had
moved beside a tile's strap pin went out again, and 26 clock cells stay in the channels.

Hold
----

The strips' registers spread over 181 ps of latency (390 to 571 ps at SS), mostly between those behind clock
gates and the others. Hold repair at FF added 15,286 buffers over the tree and the global route stages, which
makes the top 51,609 cells against 28,802 after placement. The worst ends are scan links and captures beside each
other in the strips, and the ingress registers, whose clocks came 46 ps after the mean arrival that the port
budgets count from.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - hold (ps)
   * - detailed placement
     - 28,802
     - 99.1
     - 20.4
   * - clock tree
     - 37,770
     - 3.1
     - 6.4
   * - global route
     - 51,609
     - 64.0
     - 5.7
   * - detailed route
     - 51,609
     - 62.0
     - -0.5

The stage figures come from estimates on the global routes. Global routing ends with 747 gcell edges over the
adjusted capacity, all with free tracks.

North edge and fill
-------------------

The first sign-off failed the slew limit at 409 of the row-0 tiles' column bus inputs, up to 2.25 ns against
0.31 ns: one tie drove each tile's 113 pins along the edge. Each run of 8 pins now has a BUFx12f of its own
behind the tie, on M6 and M7, and the runs to tile r0_c1, up to 190 um long, have 4 pins each. That needs 44
wires above tile r0_c0, so the die has a north margin of 4.32 um without rows, and is now 408.24 x 395.28 um.
With 8 pins for every tile, 68 pins of r0_c1 still read up to 0.458 ns.

LVS failed on 26 n-wells of clock cells in the channels that reached no tap, since the blockages kept fill out of
the channels' rows. The blockages now come off before fill, and every row is full.

.. list-table::
   :header-rows: 1

   * - sign-off on the routed top
     - first layout
     - final layout
   * - slack (36 items)
     - pass
     - pass
   * - clocks
     - pass
     - pass
   * - electrical
     - 409 pins over, 2.25 ns
     - pass
   * - lvs
     - 26 n-wells without a tap
     - pass
   * - routing
     - pass
     - pass

The first full run, on the first routed layout, also passed equivalence, the RTL and structure checks,
crossings, grid, placement, power, IR drop, coverage, mutants and the bench.

Open
----

- DRC on the final layout. On the first layout the run was stopped after 218 of its 328 windows.
- Gate-level simulation: the tiles' assertion ``wait_in_range`` fires at the first edge of every run from random
  and all-ones starts, before the stretched reset has reached the tiles.
- The tree's balance between gated and free registers, which sets the hold buffers and the port registers' skew.
