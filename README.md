# Nakusp-PIA

Nakusp-PIA is the non-bonded pair-interaction array of a molecular-dynamics
node chip. Streaming atoms arrive on a 256-bit west ingress, meet the five
resident atoms held in each of sixteen tiles (a 4 x 4 array), and leave on a
256-bit east egress with the force that the residents exert on them. Each
resident keeps the opposite force in its own accumulator, which the south
strip unloads at the end of a batch. The block is hardened in ASAP7 at
1.0 GHz as two levels: `pia_tile`, placed sixteen times, and `pia_top` with
its west, east and south strips.

![Routed top](doc/pictures/pia_top_routed.png)

*The routed top, 410.40 x 397.44 um (run 046, commit 29da8b8; the clean
run 047 rebuilt the same DEF byte for byte): sixteen tiles with the west
strip (ingress and row FIFOs), the east strip (force FIFOs and egress) and
the south strip (unload). The routed tile is in
doc/pictures/pia_tile_routed.png.*

## Release 1.1

Release 1.1 is commit bbc9d5a. A fresh clone of it, built into an empty
build folder with `make signoff SIGNOFF_FLAGS=--release` (run 047), gives
SIGNOFF PASS at both levels under the release bars, the tile with 28 checks
and the top with 30, the lock included, with every recorded figure within
2% of runs/signoff.csv, and all five own checks pass. signoff/pending is
empty. CI (`.ci/run`) passed 12 of 12 steps on the same commit, from a fresh
clone with an empty HOME and only the system's directories on PATH.

Release 1.1 differs from release 1.0 (commit d3c86e6, run 044) in the top's
hold repair, which now uses the kit's slowest delay cell alone, before and
after setup repair: the top keeps 1,637 hold cells and 28,021 placed cells,
against 4,695 and 31,084 (runs 045 and 046). The RTL, the constraints and
the tile's layout are as in 1.0. The flat-timing check also judges the worst
path of the whole flat design, the scan shift check follows up to 64
repeaters (commit 3646570), CI's own equivalence check of the stitched tile
reads the lockup latches as wires (commit bbffc47), and CI installs pytest
into a virtual environment where the system's Python lacks it.

What the release closes, and what it leaves open, is in doc/release.rst and
in the open items below. Every figure names the run in runs/ that made it
(runs/runs.csv, the records beside it, and runs/signoff.csv for the sign-off
command's recorded figures), and the commit of that run's layout.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| pairs per cycle, every slot and exactly two slots per tile | at least 15.9 | 16.00, each batch held to its floor (one slot: 7.95) | 047, bench `workload` | bbc9d5a |
| latency, ingress to egress | at most 28 cycles | 28 | 047, bench `latency` | bbc9d5a |
| bench runs on the RTL | all | 12 of 12; the tile's 4 column-0 runs in a coverage run of the same clone, since a release run leaves that bench out | 047 | bbc9d5a |
| coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 100% | 047 | bbc9d5a |
| mutants caught, all and control | 85%, 70% | tile 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | 047 | bbc9d5a |
| tile cells, synthesis and placed | planned 26,000 | 24,290 and 27,212 (603 hold buffers) | 042, 047 | bbc9d5a |
| top cells, tiles excluded, synthesis | planned 14,000, ceiling 28,000 | 21,436 | 047 | bbc9d5a |
| top placed cells and hold cells | aims: 33,000 and 2,000 | 28,021 and 1,637 (all HB4) | 046, 047 | bbc9d5a |
| die areas | tile at most 8,230.2 um2, top at most 163,110 um2 | 8,230.1 um2 and 163,109 um2 | 047 | bbc9d5a |
| tile setup at SS, TT, FF (5% OCV) | met | +2.57, +53.5, +79.0 ps | 047 | bbc9d5a |
| tile hold at SS, TT, FF | met | +14.7, +7.5, +2.27 ps | 047 | bbc9d5a |
| top setup at SS, TT, FF | met | +70.1 ps, +195.3 ps, +264.3 ps | 047 | bbc9d5a |
| top hold at SS, TT, FF | met | +27.1 ps, +14.6 ps, +9.0 ps | 047 | bbc9d5a |
| port skew at SS, clock slew at TT | 50 ps, 60 ps | tile 5.3 ps and 36.8 ps, top 33.6 ps and 25.4 ps | 047 | bbc9d5a |
| skew across the array | at most 100 ps | 63.7 ps at SS, 41.1 ps at FF | 047, own `flat-timing` | bbc9d5a |
| neighbour-path slacks in flat timing | met | worst setup +284.9 ps at SS, worst hold +35.6 ps at FF | 047, own `flat-timing` | bbc9d5a |
| every path of the flat design, and those inside the tiles | met | worst setup +13.4 ps at SS and hold +6.5 ps at FF, both inside the tiles | 047, own `flat-timing` | bbc9d5a |
| static IR drop | 1.0% tile, 2.0% top | tile 0.31% VDD and 0.32% VSS, top 0.62% VDD and 0.74% VSS | 047 | bbc9d5a |
| power, workload at TT | | tile 10.52 mW, top with its tiles 176.9 mW | 047 | bbc9d5a |
| SLVT share | at most 35% | tile 11.1%, top 2.1%, array 10.6% | 047, own `vt-share` | bbc9d5a |
| tile utilization after scan swap | 58% | 57.2% | 047, own `utilization` | bbc9d5a |
| tile side, pitch, channels | 2.16 um grid, 8.64 um grid, at most 10 um | 90.72 um, 95.04 um, 4.32 um | 047, own `pin-offsets` | bbc9d5a |
| facing pin offset | 0 | 0.000 um on 4,464 pairs | 047, own `pin-offsets` | bbc9d5a |
| scan shift through every chain | all | 4 of 4 tile, 20 of 20 top | 047, own `scan-shift` | bbc9d5a |
| DRC, LVS | clean | both levels clean (DRC sampled, LVS without devices) | 047 | bbc9d5a |

## Using it

| command | what it does |
|---|---|
| `.ci/run` | the test command: model and unit tests, the four-state reset run, the function checks of both levels (bench, coverage, mutants) with the sign-off command, the tile through global placement with its checks, equivalence and early sign-off, and the top's synthesis with its early sign-off |
| `make` | the views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF; the top in a make of its own once the tile's views exist |
| `make handoff` | the views and the stand-alone SDC of each mode for both levels, gathered in build/handoff/ with a manifest of sizes, checksums, commit and sign-off verdicts (doc/integration.rst) |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on each, then the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | flat timing, pin offsets and channels, SLVT share, utilization and the scan shift |

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Verilator, KLayout, Python 3 with pytest, the ASAP7 platform under
`$FLOW_HOME`, and four tools for synthesis, layout, simulation and
equivalence, which tools/README.rst lists with their versions and the steps
they run. `build/` is the work area.

## Open items

- The top's hold cells are within their aim (1,637 against 2,000, run 046),
  but they still stand mostly between the tiles and the east and south
  strips, which the strips' 17-level tree reaches after the tiles' boundary
  registers (run 041). A trunk to the strips from the array's middle, as the
  tiles' H-tree has, would shorten that tree; it is not built.
- Timing margins are thin in the tile: setup at SS +2.57 ps and hold at FF
  +2.27 ps (run 047). In flat timing the tiles' own paths keep +13.4 ps of
  setup and +6.5 ps of hold.
- Two mutants survive, both equivalent at the ports they are judged at:
  the tile's stuck column-0 term of the west force valid (survivor 104 of
  the tile's draw) and the reset of one tile's slot register in the top's
  draw (survivor 103). doc/design_review.rst gives the argument and the
  runs for each.
- DRC reads a sample of windows, as the sign-off command does for large
  dies, LVS traces metal to pins and extracts no devices, since the kit has
  no LVS deck, and the kit has no antenna rules.
- No check measures the offset between the top's scan ports and the tile
  pins they face.
- CI synthesizes the top but does not place it, since its layout needs the
  routed tile's views; `make ci-top` runs the top's placement checks
  outside CI.

## Documents

- doc/interface.rst: ports, records, arithmetic, order rules, reset, unload pace, latency.
- doc/plan.rst: the implementation plan, stage map, tile ports, floorplan, size and clocking.
- doc/integration.rst: what the node chip's integration needs: views, pins, clock, reset, scan, power and hand-off figures.
- doc/design_review.rst: the findings of the three reviews and the runs that cover them.
- doc/release.rst: what releases 1.1 and 1.0 contain, how it was built and judged, and its known limits.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every check that has not passed yet, with its figure.
