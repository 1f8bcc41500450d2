Releases
========

Release 1.1
-----------

Release 1.1 of Nakusp-PIA is commit bbc9d5a. Its RTL, testbench,
constraints, tile flow and tile layout are those of release 1.0; the top's
hold repair and some checks changed:

- The top's hold repair uses the kit's slowest delay cell, HB4, and no other
  buffer, and runs before setup repair as well as after it. The top keeps
  1,637 hold cells and 28,021 placed cells, within the aims of 2,000 and
  33,000, against 4,695 and 31,084 in release 1.0 (runs 045 and 046).
- The flat-timing check also judges the worst setup and hold of every path
  of the flat design, and of the paths that end inside a tile.
- CI installs pytest into a virtual environment under ``build/`` where the
  system's Python lacks it.
- Two check changes made after release 1.0 stand in it too: the scan shift
  check follows up to 64 repeaters between chain elements (commit 3646570),
  and CI's own equivalence check of the stitched tile reads the lockup
  latches as wires (commit bbffc47).

A fresh clone of the release commit was built
into an empty build folder with ``make signoff SIGNOFF_FLAGS=--release``
(run 047, 98 minutes). Both levels gave SIGNOFF PASS under the release
bars, the tile with 28 checks and the top with 30, the lock check included,
every recorded figure within 2% of runs/signoff.csv, and all five own checks
passed. The top's routed DEF came out byte for byte as in run 046.
``make handoff`` in the same clone gathered 22 views, and its manifest gives
both levels PASS. CI passed 12 of 12 steps on the release commit, from a
fresh clone with an empty HOME and only the system's directories on PATH.

Known limits of release 1.1: those of release 1.0 below, except the first,
since the hold cells are within their aim. They still stand mostly between
the tiles and the east and south strips (run 046).

Release 1.0
-----------

Release 1.0 of Nakusp-PIA is commit d3c86e6. It holds the RTL of the array
and its testbench, the constraints of both modes, the flows of both levels
from synthesis to GDS, the sign-off configuration with the locked limits,
and the documents: the interface specification, the implementation plan, the
integration notes and the design reviews. The documents were brought up to
the release's figures in the commits after it, which change no source, flow
or constraint.

Contents
~~~~~~~~

- ``pia_tile``: five resident slots, eight local-sum entries, a nine-stage
  pair pipeline and four scan chains; 90.72 um square, 24,290 cells from
  synthesis and 27,212 placed.
- ``pia_top``: sixteen tiles at a 95.04 um pitch with the west, east and
  south strips; 410.40 x 397.44 um, 21,436 cells from synthesis and 31,084
  placed besides the tiles; 20 scan chains.
- The views that ``make handoff`` builds for both levels (GDS, LEF, Liberty
  at SS, TT and FF, netlist, SPEF and the SDC of each mode), listed with the
  pins, clock, reset, scan and power figures in :doc:`integration`.

How it was built and judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of the release commit was built into an empty build folder
with ``make signoff SIGNOFF_FLAGS=--release`` (run 044): both levels from
RTL to GDS, the sign-off command on each with the release bars, and the
project's own checks. Both levels gave SIGNOFF PASS under the release bars, the tile with 27 checks and the top with 29, and the own checks passed, the scan shift once its bound on repeaters was raised (commit 3646570, a check script only). The figures of both levels lie within 2% of
runs/signoff.csv, which the record of run 043 wrote. ``make handoff`` in the
same clone then gathered the views, and its manifest gives each level the
verdict of the report that read the same DEF and GDS. CI (``.ci/run``) from a
fresh clone with an empty HOME failed one step on the release commit, its own
equivalence check of the stitched tile, and passed 12 of 12 steps on commit
bbffc47, which changes only that check's copy of the netlist.

Known limits
~~~~~~~~~~~~

- The top keeps 4,695 hold cells, over the 2,000 aimed at (run 041): the
  strips' clock tree reaches the east and south strips after the tiles'
  boundary registers, and the array's skew limit leaves little room to move
  either side.
- Timing margins are thin at the tile, +2.57 ps of setup at SS and +2.26 ps
  of hold at FF (run 043).
- DRC reads a sample of windows, LVS extracts no devices, and the kit has no
  antenna rules, so no antenna check runs.
- Two mutants survive, both equivalent at the ports they are judged at
  (:doc:`design_review`, third review).
- CI does not place the top.
