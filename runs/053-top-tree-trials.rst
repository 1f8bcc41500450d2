Top clock tree: where the array's skew and the hold cells come from
===================================================================

Release 1.2 left two figures of the top worse than release 1.1's: the
array's skew (94.6 ps at SS against 63.7 ps, limit 100 ps) and the top's
hold cells (2,168 against 1,637, aim 2,000), both from run 051. This run
reads the run-051 layout (commit b54b766), release 1.1's (a rebuild of
commit 424df41, run 048) and release 1.0's (run 044), and tries two changes
to the top's tree from the placed top of run 051, on four threads. Neither change was adopted; the
design and flow of release 1.2 are unchanged.

What the layouts show
---------------------

Given no list of buffers, the top's tree builder picks them itself. In
release 1.2 it kept to one family of LVT buffers, which by its own estimate
adds 19% to the tree's latency; in release 1.1 it mixed LVT, SLVT and RVT
buffers (tools/README.rst, Notes, has its log lines).

.. list-table::
   :header-rows: 1

   * - at the tree stage
     - release 1.1
     - release 1.2
   * - clock buffers of the strips' tree
     - 874
     - 620
   * - latency by the tree builder
     - 325.5 to 478.6 ps
     - 407.8 to 556.8 ps

Clock arrivals at SS in the own flat-timing check, earliest and latest
register of each group. The column of release 1.1 reads the layout of
release 1.0 (run 044), whose tree the builder made the same as release
1.1's: 874 buffers and the same latency at the tree stage. Release 1.1's
own flat-timing tables were not kept.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
   * - west strip
     - 420.8 to 476.7 ps
     - 486.8 to 534.8 ps
   * - east strip
     - 432.1 to 467.5 ps
     - 508.8 to 575.6 ps
   * - south strip
     - 425.0 to 475.4 ps
     - 504.6 to 571.7 ps
   * - top's lockup latches
     - 412.8 to 469.4 ps
     - 481.0 to 564.0 ps
   * - tiles
     - 433.1 to 472.9 ps
     - 497.9 to 532.6 ps

The latest register of release 1.2 is ``u_east.u_egress.egress_data[185]``:
its clock passes ten buffers of the main tree, the egress gate, which hangs
on a leaf of that tree, and two buffers of the gate's own tree. The earliest
is a lockup latch of the top's chains behind the west ingress gate, which
the flow takes two levels up the tree. The strips' own spread doubled in the
east strip (35 to 67 ps) and grew in the south strip (50 to 67 ps), while
the tiles, on their fixed H-tree, spread by 39.8 and 34.7 ps.

Hold repair runs twice, at the tree stage and at global route, and the
flow sorts the ends under 0 ps of hold at FF by the clock groups of launch
and capture before each (``reports/top_*.hold_classes.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (rebuild of 424df41)
     - release 1.2 (run 051)
   * - tree: ends, cells
     - 358, 926
     - 626, 787
   * - tree: largest class
     - ingress ports into the west strip's gated records, 221
     - south strip, gated to gated, 335 (worst -19.6 ps)
   * - global route: ends, cells
     - 119, 712
     - 648, 1,384
   * - global route: tiles into the strips
     - 118: 114 into the south strip's ungated registers, 4 into the east
       strip's gated ones
     - 647: 445 into the east strip's force FIFO entries, 202 into the south
       strip's capture registers, gated since release 1.2

At the tree stage the new class comes from the column capture gate that
release 1.2 adds (doc/plan.rst, "Power"): the flow takes that gate one level
up the tree, as release 1.1 took the capture registers' leaves, and trial B
below, with the gate left where the tree puts it, has 286 ends there
against 626. Why the tiles' paths into the east strip's force FIFO entries
miss hold at global route in release 1.2 (445 ends against 4) is not
traced: the tile's clock-to-output at FF is within 1 ps of release 1.1's on
those pins, and the launch and capture clocks of the class stand about
108 ps apart in both releases.

Trials
------

Each trial started from the placed top of run 051 (``7_detail_place``) and
ran the tree, global and detailed routing and the views; flat timing then
read the flow's own extraction of each trial's layout. As a reference, the
unchanged flow was run the same way: its routed DEF equals run 051's byte
for byte, and flat timing on the flow's extraction gives 87.4 ps of skew at
SS, against 94.6 ps on the sign-off's extraction of the same layout.

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells
     - flow's last hold and setup
     - flat timing
   * - reference (run 051's flow)
     - 2,167
     - +9.1 ps, +50.8 ps
     - PASS: skew 87.4 ps at SS, 64.0 ps at FF; every path's hold +8.1 ps
   * - A: the tree builder given release 1.1's buffers (LVT, SLVT and RVT,
       ``BUFx2`` to ``BUFx12f``)
     - 1,364
     - -25.8 ps, +27.1 ps
     - FAIL: skew 110.9 ps at SS; hold -11.9 ps on ``ingress_data[7]``;
       neighbour hold +4.4 ps
   * - B: the south capture gate left where the tree puts it
     - 2,284
     - -16.2 ps, +62.6 ps
     - not run

Trial A builds a tree of 969 buffers with a latency of 342.8 to 481.9 ps and
cuts the ends under 0 ps of hold at the tree stage from 626 to 480, but the
router took the south-east branch of the tiles' H-tree
(``tile_clock_east_south_out``) 457.6 um long, against 331.9 um in run 051,
and the tiles ``u_tile_r3_c2`` and ``u_tile_r3_c3`` got their clock about 37
ps after the others at FF. In run 051 that branch runs from the H-tree's
east crossing along the row channel at y = 108 to 112 um on M6 and down to
the two drivers on M7; in trial A the router ran its east-west leg on M6 at
y = 17.2 um instead, below the array, and came back up on M7.

The H-tree's wires are not held by guides or a route of their own, so any
change to the cells around the channels can move them. Trial B cuts the ends
at the tree stage to 286, but global route still finds 636 (run 051: 648),
and it ends with more cells.

Not tried: a trunk for the strips from the array's middle, routing the
H-tree before the rest, or giving the egress gate an early place in the
tree.
