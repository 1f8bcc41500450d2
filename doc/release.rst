Releases
========

Release 1.4
-----------

Release 1.4 of Nakusp-PIA mends two faults of release 1.3's strips at the
same outlines, pins, clock and tile layout (runs 061 and 062):

- The east strip holds its merge for six edges after the last edge that
  samples ``rst_n`` low, and then while its chained reset is low, so a
  reset of one cycle from power-up or a scan shift lets no record out. An
  assertion ties the count to the chained reset's depth.
- Batch done comes from the south strip at the first edge after its unload
  has read every accumulator, and the east strip's batch done register is
  gone. An atom taken just after a BATCH_END record has left the egress
  takes 28 cycles, or 13 when it matches nothing.
- The directed top test has a second bench, with short resets from 2,000
  random power-up states and atoms taken one to three edges after a
  BATCH_END record has left, every record checked against the reference
  model. It fails on release 1.3's RTL and passes on the mend.
- The interface specification states the latency conditions at the ports,
  the row rate's conditions, the unload's packing apart from its pace, the
  rule for records behind a BATCH_END, ``ingress_ready`` in an idle block,
  and registers without a reset value as undefined after a reset.
- The power goals bound the workload's energy at release 1.2's (42.518 nJ
  in the measured tile, 713.55 nJ in the array), since the same workload
  now ends in 4,323.5 ns against 4,333.5 ns (run 062).

The top was built again from synthesis by release 1.3's flow. Its array
skew is 62.2 ps at SS and 36.7 ps at FF in flat timing on the sign-off's
extraction (release 1.3: 55.2 and 34.4 ps), so the target of 60 ps at SS
is missed, within the limit of 100 ps.

Both levels passed the sign-off whole with ``--record`` in the working
checkout, on the tile rebuilt from the committed files and the top of
commit 8fc654a (run 063): SIGNOFF PASS for the tile with 27 checks and for
the top with 29, the lock and the energy goals included, and all five own
checks pass. The top's setup at SS is +11.3 ps and its hold at FF +5.9 ps,
its port skew 9.1 ps, its hold cells 1,534, and the array with its tiles
spends 713.06 nJ on the workload (164.93 mW). Release 1.4 is commit
db17a5e, whose design is that of commit 8fc654a. A fresh clone of it was
built into an empty build folder with ``make signoff
SIGNOFF_FLAGS=--release`` (run 064): SIGNOFF PASS for the tile with 28
checks and for the top with 30, the lock, the energy goals and the record
included, both routed DEFs byte for byte as in run 063, and all five own
checks passed. ``make handoff`` in the same clone gathered the views of
both levels, and CI passed 13 of 13 steps on db17a5e from a fresh clone
with an empty HOME.

Known limits of release 1.4: those of release 1.3, and these:

- The array's skew at SS misses its target of 60 ps by 2.2 ps. The tree
  stage's estimates put the west strip some 40 ps earlier than the routed
  layout has it (run 062).
- The four-cycle short reset fails on release 1.3's RTL in 2 of 1,000
  power-ups, so the directed test catches that length only weakly; no RTL
  run covers a short reset after a scan shift.
- Survivor 107 of the top's draw, bit 2 of the flush count's increment, is
  equivalent from any reset (the design review).

Release 1.3
-----------

Release 1.3 of Nakusp-PIA is commit 5ef1357, whose design is that of commit
007e247. It gives the top one designed clock tree, at the same function,
outlines, pins, clock and tile layout as release 1.2:

- A root beside the ``clk`` pin, a feed to the array's middle, an H-tree
  to the sixteen tiles' pins, and three trunks from the feed to heads in
  the strips' middles, each with two branches and four taps: every cell
  placed by the flow's script at points from the floorplan, every wire in
  corridors on M6 and M7 at twice the width and spacing, routed first
  within 1% of the corridors' length (the implementation plan, "Top clock tree").
- Each gated group takes its clock at one level, below the tap nearest it;
  the registers that no gate clocks hang on a free head beside the tap. The
  tree builder builds only the local trees, from named SLVT buffers.
- Each strip is brought 15 ps ahead of the tiles' mean register arrival,
  the tiles' own insertion included, by SLVT delay cells ahead of its head
  and its free heads and by pads behind its gates, every branch within
  3 ps at the tree stage.
- After routing, cells off the clock with 20 ps of setup to spare take a
  slower flavour, judged on extracted wires.
- The power goals rest on the heaviest tile, ``u_tile_r0_c2``: 9.8116 mW
  for the tile and 164.66 mW for the top with its tiles, release 1.2's
  figures on that basis (run 056).
- ``make top-clock-lengths`` and ``make top-clock-picture`` measure the
  routed structure and draw it (doc/pictures/pia_top_clock.png).

Against release 1.2 the array's skew fell from 94.6 to 55.2 ps at SS and
from 68.4 to 34.4 ps at FF, the latest clock arrival from 575.6 to 554.3
ps, the top's port skew from 42.9 to 14.3 ps, and the top's hold cells
from 2,168 to 1,422; the top's clock draws 1.905 mW against 1.65 mW, and
the top with its tiles 164.62 mW against the goal of 164.66 mW (runs 057
and 059). The east strip's 445 hold ends at global route came from the
strips' tree being estimated fast and routed slow while the H-tree was
estimated slow and routed fast (run 057); release 1.3 leaves 2 ends under
0 ps of hold at its global route.

Both levels passed the sign-off whole with ``--record`` in the working
checkout, on the tile rebuilt from the committed files and the top of
commit 007e247 (run 059), and all five own checks pass. A fresh clone of
commit 5ef1357 was then built into an empty build folder with ``make
signoff SIGNOFF_FLAGS=--release`` (run 060): SIGNOFF PASS for the tile with
28 checks and for the top with 30, the lock, the power goals and the
record included, both routed DEFs byte for byte as in run 059, and all
five own checks passed. ``make handoff`` in the same clone gathered the
views of both levels, and CI passed 13 of 13 steps on 5ef1357 from a fresh
clone with an empty HOME.

Known limits of release 1.3: those of release 1.2 but the skew and hold
cells, and these:

- A change in the strips' tree moves the H-tree's runs into the column-0
  drivers by up to 3 um (run 058).
- The routed strips stand 12 to 24 ps later than the tree stage's
  estimates put them, so the array's skew at SS, 55.2 ps, rests on the
  strips' own spread.
- The power goal is met by 0.035 mW.

Release 1.2
-----------

Release 1.2 of Nakusp-PIA is commit 93115d6, whose design is that of
commit b54b766. It spends 10% less power on the bench's ``workload`` run
than release 1.1, at the same function, outlines, pins and clock, with
every limit still met:

- Registers that loaded in every cycle for nothing stop their clocks: the
  tile's unload register outside a read, the west force buffer of the
  column-0 tiles, the issue register's atom fields after an atom's first
  pair, the pipeline's scaled-charge path for pairs outside the cutoff,
  and the south strip's column capture registers outside the tracked edge.
  The bench, latency (28 cycles), pair rate (16 a cycle) and single-cycle
  accumulate are unchanged.
- The tile's clock tree has leaves of up to 64 pins: 231 clock cells
  against 421, and a mean clock arrival of 152 ps at SS.
- The tile's chains keep only the lockup latches at their ends.
- Placement and repair of the tile price the workload's power, played at
  the measured tile's ports, and after routing every cell with setup to
  spare takes a slower flavour (8,254 cells, 940 of the pipeline's 1,391
  flops to RVT), and cells on paths short of a 12 ps target a faster one.
- The sign-off holds the power targets as goals: at most 9.47 mW for the
  tile and 159.2 mW for the top with its tiles.
- The top's flow holds the chain ends to their shift budget behind the
  tree, which the functional constraints leave without a setup check.
- ``make tile-stage-power`` gives the tile's power at any layout stage with
  the workload's activity, and ``make power-breakdown`` sorts the
  sign-off's power by class, unit and level.

A fresh clone of commit 50acc94 was built into an empty build folder with
``make signoff SIGNOFF_FLAGS=--release`` (run 050). The tile gave SIGNOFF
PASS under the release bars with 28 checks, the lock, the power goal and
the record included, and both routed DEFs came out byte for byte as in the
working checkout (run 049). The top's sign-off failed its electrical check
on one slew, 326 ps against the 320 ps limit on a long single-load wire,
and the run was stopped. The top's last slew repair now keeps a 20% margin
(commit b54b766, which leaves the tile unchanged), and the top was built
again and signed off whole with ``--record`` in the working checkout:
SIGNOFF PASS with 29 checks (run 051). All five own checks pass on
those layouts. CI passed 12 of 12 steps on commit 50acc94, from a fresh
clone with an empty HOME and only the system's directories on PATH.

A fresh clone of commit 93115d6 was then built into an empty build folder
with ``make signoff SIGNOFF_FLAGS=--release`` (run 052): SIGNOFF PASS for
the tile with 28 checks and for the top with 30, the lock, the power goals
and the record included, both routed DEFs byte for byte as in runs 050 and
051, and all five own checks passed. ``make handoff`` in the same clone
gathered the views of both levels, and CI passed 12 of 12 steps on
93115d6 from a fresh clone with an empty HOME.

Known limits of release 1.2: those of release 1.1, and these:

- The array's skew is 94.6 ps at SS, against 63.7 ps in release 1.1 and the
  limit of 100 ps, and the top's port skew 42.9 ps against 50 ps (run 052).
  The top's tree builder kept to one family of LVT buffers, which by its
  own estimate adds 19% to the tree's latency, and the east and south
  strips' registers spread by 67 ps each (run 053).
- The tile's setup at SS is +0.42 ps, below release 1.1's +2.57 ps, on the
  same kind of port path (a credit input at its 150 ps inside the tile).
- The top holds 2,168 hold cells, over the aim of 2,000 that
  release 1.1 met with 1,637. Most of them pad the paths from the tiles
  into the strips' gated registers, found at global route (run 053).
- The sign-off counts every tile at the power of a column-0 tile, whose west
  force lane is idle and now unclocked. A column-1 tile estimates 9.98 mW
  against 11.12 mW in release 1.1 (run 048), so the real array saves about
  11% in its tiles, where the sign-off's sum says 13.5%.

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
