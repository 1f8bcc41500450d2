Tile: chains by clock branch
============================

The routed tile of run 036 held 28,980 cells against 24,290 from synthesis.
Counted by the step that made them (``scripts/cell_census.py``):

.. list-table::
   :header-rows: 1

   * - class
     - run 036
     - run 042
   * - from synthesis
     - 22,497
     - 22,383
   * - logic rebuilt by timing repair
     - 1,632
     - 1,722
   * - hold buffers
     - 2,710
     - 603
   * - buffers and resized drivers of timing and electrical repair
     - 1,177
     - 1,172
   * - port buffers
     - 687
     - 721
   * - clock tree
     - 265
     - 421
   * - scan stitch: port buffers and lockup latches
     - 12
     - 190
   * - placed cells
     - 28,980
     - 27,212

Timing and port repair and the clock tree follow from the paths and the
ports, and stay. The hold buffers had a cause of their own. Sorted before
hold repair at the tree stage (``flow/hold_classes.tcl``), 1,308 ends lay
within the flow's 5 ps hold margin on scan links and 901 on input pins. The
chains took the flops band by band in a serpentine walk, so nearly every
link joined two clock branches (92 gates and the free branch), and a link
from a flop's output straight into the next one's scan input keeps only
about 28 ps of clock-to-output at FF against 8 ps of uncertainty, the
hold time and the skew and derates between two branches.

Each chain now takes the branches of its band one after the other, each in
the order of the walk, with a lockup latch on the launching flop's clock
wherever it passes to the next branch (``flow/scan_stitch.tcl``). The four
chains keep 1,642 flops each, on 28, 50, 56 and 48 branches, which takes
178 latches and the four at the chain ends.

Hold buffers fell from 2,710 to 603 and the tile from 28,980 to 27,212
cells. The sign-off's slack check on the new layout gave setup at SS
+2.57 ps and hold at FF +2.26 ps, against +0.25 and +1.77 ps in run 036.
A run at four threads and one at eight gave the same routed DEF and views.
The kit's delay cells for hold repair, tried as in the top, left 469 hold
cells but a setup miss of 1.4 ps after the ECO stage, so the tile keeps
plain buffers.
