Top clock tree and hold repair
==============================

The signed-off top (run 038) held 51,201 placed cells against 21,558 from
synthesis. We rebuilt it from the committed flow (the layout of run 040) and
counted its cells by the step that made them (``scripts/cell_census.py``):

.. list-table::
   :header-rows: 1

   * - class
     - run 038 layout
   * - from synthesis
     - 22,056
   * - hold buffers
     - 14,470
   * - buffers and resized drivers of timing and electrical repair
     - 13,135
   * - clock tree
     - 827
   * - port buffers, ties, scan stitch, rebuilt logic
     - 713

Two causes stood behind the two large classes. Hold repair at the clock
tree stage added 8,751 buffers, and the global route stage's repair added
8,512 buffers to 7,728 nets into or over the tiles, the router's cures for
crosstalk, which no limit of the sign-off asks for.

Hold classes
------------

``flow/hold_classes.tcl`` now sorts the ends that miss hold at FF, before
any repair, by path class and by the clock branch of both ends, with the
mean clock arrival at launch and capture. The clock tree stage writes it as
``top_cts.hold_classes.txt`` and the global route stage as
``top_global_route.hold_classes.txt``. On the layout of run 038, before hold
repair at the tree stage (the path search stops at 3,000 ends; the repair
itself found 6,291 under its 5 ps margin)::

    class                                      ends  worst_ps
    chain hops inside a strip                   507     -26.4
    entries behind clock gates                  143     -10.2
    ingress and egress ports                    268     -43.3
    strip and tile: tile to east/gated         1733     -17.8
    strip and tile: tile to south/root          349     -21.1

The tree builder reaches a clock gate as it reaches a register and builds
the gate's branch below it, so a register behind a gate comes about 40 ps
(FF) after a free one. The strip chains took their flops in turns along the
strips, so nearly every link joined two branches. The tiles' boundary
registers sit early in the tile's own spread, while the builder balances the
strips against the latest register of the tiles' timing views.

Fixes at the cause
------------------

1. Chains by clock branch (``flow/top/scan_stitch.tcl``). Each strip chain
   takes the flops of one gate's branch, or a strip's free flops, one branch
   after the other in the order of the walk, with a lockup latch on the
   launching flop's clock wherever it passes to the next branch: 60 latches
   for 64 branches in four chains. Chain hops missing hold at the tree stage
   went from 507 to 1 to 3.
2. A delay ahead of the tile branch (``flow/top/cts.tcl``): cells between the
   tree and the H-tree's root, added once the strips are balanced, move all
   tiles by the same step and leave tile-to-tile paths as they are.
3. Crosstalk cures off (``tools/top_hooks.tcl``). Placement repair then added
   2,843 buffers instead of 7,130, and the global route's repair 68 instead
   of 8,512.
4. Clock nets kept to M4 to M7 at routing (``tools/top_hooks.tcl``). Left to
   the router, the clock nets' guides lay mostly on M1 to M3, and at the
   global route the leaf driver of ``u_tile_r3_c1`` took 88 ps against 46 ps
   for its neighbour; the tile-to-tile hold at FF fell to -1.4 ps. On M4 to
   M7 the two drivers took 44 and 46 ps and the worst tile-to-tile hold at
   the global route was +23.4 ps.
5. Early gates and leaves (``flow/top/cts.tcl``): the ingress records' gates
   take the clock four levels further up, the force FIFO entries' gates
   four, and the leaves of the column capture registers one. The ingress
   records are port registers, and four levels put them 90 ps before the
   mean arrival at SS, over the sign-off's 50 ps, so the final flow takes
   them two levels up. These registers
   are written straight from pins (the ports, the column-3 tiles and the
   row-3 tiles).
6. The kit's delay cells (HB1 to HB4) for hold repair alone, where the
   platform bars them from every repair.

Attempts that did not pay, each judged at the global route on the same
placement: the gated branches built first and the rest balanced to them
(8,442 hold buffers at the tree stage); the gated registers' latency built as
skew by the tree builder (5,185 and 6,039); copies of the clock gates
(7,695); strong buffers and sized clock gates (8,351, and 3,246 at the global
route with the early gates); the tree evened out again after the route (no
round kept); a skew bound of 70 ps; a delay ahead of the launch registers'
gates (2,621 against 2,428); four cells ahead of the tile branch (2,822);
two levels for the capture leaves (3,455); three for the force FIFO gates
(3,135, with setup at +3.1 ps); a hold margin of 3 ps (3,835). Counts vary by
some hundreds between draws of the same kind.

.. list-table:: hold cells and placed cells at the global route
   :header-rows: 1

   * - step
     - hold cells
     - placed cells
   * - run 038 layout
     - 14,470 (at the end)
     - 51,201 (at the end)
   * - 1 to 4
     - 6,365 (at the end)
     - 32,840 (at the end)
   * - 1 to 5, two delay cells
     - 3,386
     - 30,157
   * - 1 to 6, two delay cells
     - 3,071
     - 29,561
   * - 1 to 6, three delay cells
     - 2,428
     - 28,917

These trials ran on the tile of run 036. On the tile of run 042 the same
settings gave 3,769 hold cells and 30,372 placed cells, and the top's
sign-off then missed the slew limit of the row-0 tiles' column bus inputs
(32 pins, 0.370 ns against 0.314 ns at SS): their zeros came from buffers in
the strips over wires of 150 to 190 um. Those buffers now stand at the north
ends of the channels, next to the pins (run 043).

The flat timing of the own checks then measured the array's skew on that
layout (three delay cells, the force FIFO gates four levels up, 3,837 hold
cells): 174.3 ps at SS, from 368.6 ps at a lockup latch on a force FIFO
branch to 542.8 ps inside ``u_tile_r3_c0``, against the 100 ps that the
requirements allow. Every step that moves a register group to meet the
tiles widens that spread. Two layouts within the limit:

.. list-table::
   :header-rows: 1

   * - delay cells, force FIFO levels
     - hold cells
     - skew at SS, FF
     - sign-off checks
   * - none, one
     - 4,695
     - 63.9 ps, 40.1 ps
     - slack, electrical and clocks pass
   * - one, one
     - 3,221
     - 85.2 ps, 48.5 ps
     - slew over the limit at some pins

The flow keeps the first: no delay cells, the ingress gates two levels up,
the force FIFO gates one and the capture leaves one.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - class
     - run 038 layout
     - final layout
   * - from synthesis
     - 22,056
     - 20,696
   * - logic rebuilt by timing repair
     - 47
     - 1,250
   * - hold cells
     - 14,470
     - 4,695
   * - buffers and resized drivers of timing and electrical repair
     - 13,135
     - 2,838
   * - clock tree
     - 827
     - 897
   * - port buffers, ties, scan stitch
     - 666
     - 708
   * - placed cells
     - 51,201
     - 31,084

Before hold repair, 358 ends missed hold at the tree stage and 1,435 at the
global route (``top_cts.hold_classes.txt`` and
``top_global_route.hold_classes.txt``; at the global route 1,385 of them
between the tiles and the strips, the tiles' registers arriving at 171 ps
and the strips' at 287 ps on average at FF). The repairs added 4,695 hold
cells, all of which stand in the routed top. By the register or pin that
each chain of them serves:

.. list-table::
   :header-rows: 1

   * - ends served
     - hold cells
   * - force FIFO entries, from the column-3 tiles
     - 2,335
   * - column capture registers, from the row-3 tiles
     - 1,461
   * - ingress records, from the ports
     - 417
   * - unload FIFO entries, from the capture registers
     - 168
   * - other logic in the strips
     - 314

What is left
------------

The aim of at most 2,000 hold buffers is missed: 4,695 stand in the final
top. Without the array's skew limit, draws of the same flow gave 2,374 to
4,517. The aim of at most 33,000 placed cells is met with 31,084, and the
array's skew is 63.9 ps at SS. Nine in ten of the hold cells serve the
registers that the column-3 and row-3 tiles write in the east and south
strips. The cause is one: the strips' tree is 17 levels deep from the west
edge's clock pin around the U of the strips, 250 to 330 ps at FF, and
reaches the east and south strips after the tiles' boundary registers. The
skew limit leaves too little room to move either side by delay alone. A
tree whose trunk reaches the strips from the array's middle, as the tiles'
H-tree does, would cut that depth; it is not built.

Later
-----

Runs 045 and 046 found a further cause in the repair itself, which strung
three or four of the smallest cells on each stem: with the kit's slowest
delay cell alone, before and after setup repair, the top keeps 1,637 hold
cells and 28,021 placed cells, within both aims, on the same clock tree.
