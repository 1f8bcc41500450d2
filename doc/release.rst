Release 1.0
===========

Release 1.0 of Nakusp-PIA is commit d3c86e6. It holds the RTL of the array
and its testbench, the constraints of both modes, the flows of both levels
from synthesis to GDS, the sign-off configuration with the locked limits,
and the documents: the interface specification, the implementation plan, the
integration notes and the design reviews. The documents were brought up to
the release's figures in the commits after it, which change no source, flow
or constraint.

Contents
--------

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
---------------------------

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
------------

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
