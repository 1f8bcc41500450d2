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

*The routed top, 410.40 x 397.44 um (run 051, commit b54b766): sixteen tiles with the west
strip (ingress and row FIFOs), the east strip (force FIFOs and egress) and
the south strip (unload). The routed tile is in
doc/pictures/pia_tile_routed.png.*

## Release 1.2

Release 1.2 lowers the power of the bench's `workload` run at the same
function, outlines, pins and clock: the tile from 10.52 to 9.10 mW and the
top with its sixteen tiles from 176.9 to 153.3 mW, 13.5% and 13.3% less,
against targets of 9.47 and 159.2 mW. Registers that loaded in every cycle
for nothing stop their clocks, the tile's clock tree has leaves of up to 64
pins, its chains keep only their end latches, and placement, repair and
threshold swaps after routing price the workload's power (doc/plan.rst,
"Power"; runs 048 to 050).

The design of commit b54b766 gives SIGNOFF PASS at both levels. The tile
passed from a fresh clone under the release bars (run 050, 28 checks, the
record 16 of 16; the clone was of 50acc94, whose tile is the same as
b54b766's). The top, after a fix to one slew that the fresh-clone run
found, was signed off whole with `--record` in the working checkout (run
051, 29 checks). All five own checks pass (run 051), signoff/pending is
empty, and CI passed 12 of 12 steps on 50acc94 from a fresh clone with an
empty HOME. A fresh-clone run of the final commit under the release bars,
and `make handoff` from it, have not run, so release 1.2 is not tagged yet.

The sign-off counts every tile at the power of the column-0 tile it
measures, whose unclocked west force lane saves power that columns 1 to 3
do not. Our estimate of a column-1 tile with its own activity falls from
11.12 to 9.98 mW (10.3%), so the real array saves about 11% in its tiles
(run 048).

Every figure below names the run in runs/ that made it (runs/runs.csv, the
records beside it, and runs/signoff.csv for the sign-off command's recorded
figures), and the commit of that run's layout. What each release closes and
leaves open is in doc/release.rst and in the open items below.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| power on the workload at TT, release 1.2 | tile at most 9.47 mW, top with its tiles at most 159.2 mW | tile 9.10 mW, top 153.3 mW (7.68 mW without the tiles) | 050 (tile), 051 (top) | b54b766 |
| power on the workload at TT, release 1.1 | | tile 10.52 mW, top 176.9 mW (8.50 mW without the tiles) | 047 | bbc9d5a |
| pairs per cycle, every slot and exactly two slots per tile | at least 15.9 | 16.00, each batch held to its floor (one slot: 7.95) | 050 (tile), 051 (top), bench `workload` | b54b766 |
| latency, ingress to egress | at most 28 cycles | 28 | 050 (tile), 051 (top), bench `latency` | b54b766 |
| bench runs on the RTL | all | 12 of 12, and the tile's column-0 bench in run 049 | 050 (tile), 051 (top) | b54b766 |
| coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 100% | 050 (tile), 051 (top) | b54b766 |
| mutants caught, all and control | 85%, 70% | tile 29 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | 050 (tile), 051 (top) | b54b766 |
| tile cells, synthesis and placed | planned 26,000 | 24,091 and 27,164 (785 hold buffers; release 1.1: 27,212 and 603) | 050 | b54b766 |
| top cells, tiles excluded, synthesis | planned 14,000, ceiling 28,000 | 21,280 | 051 | b54b766 |
| top placed cells and hold cells | aims: 33,000 and 2,000 | 28,297 and 2,168 (release 1.1: 28,021 and 1,637) | 051 | b54b766 |
| die areas | tile at most 8,230.2 um2, top at most 163,110 um2 | 8,230.1 um2 and 163,109 um2 | 050 (tile), 051 (top) | b54b766 |
| tile setup at SS, TT, FF (5% OCV) | met | +0.42, +50.9, +65.9 ps | 050 | b54b766 |
| tile hold at SS, TT, FF | met | +20.3, +9.6, +2.28 ps | 050 | b54b766 |
| top setup at SS, TT, FF | met | +74.7, +205.9, +270.5 ps | 051 | b54b766 |
| top hold at SS, TT, FF | met | +28.9, +17.0, +9.0 ps | 051 | b54b766 |
| port skew at SS, clock slew at TT | 50 ps, 60 ps | tile 4.5 ps and 35.5 ps, top 42.9 ps and 31.5 ps | 050 (tile), 051 (top) | b54b766 |
| skew across the array | at most 100 ps | 94.6 ps at SS, 68.4 ps at FF (release 1.1: 63.7 and 41.1 ps) | 051, own `flat-timing` | b54b766 |
| neighbour-path slacks in flat timing | met | worst setup +299.0 ps at SS, worst hold +40.7 ps at FF | 051, own `flat-timing` | b54b766 |
| every path of the flat design, and those inside the tiles | met | worst setup +10.0 ps at SS and hold +8.1 ps at FF, both inside the tiles | 051, own `flat-timing` | b54b766 |
| static IR drop | 1.0% tile, 2.0% top | tile 0.39% VDD and 0.37% VSS, top 0.56% VDD and 0.64% VSS | 050 (tile), 051 (top) | b54b766 |
| SLVT share | at most 35% | tile 4.3%, top 1.4% | 051, own `vt-share` | b54b766 |
| tile utilization after scan swap | 58% | 57.1% | 051, own `utilization` | b54b766 |
| tile side, pitch, channels | 2.16 um grid, 8.64 um grid, at most 10 um | 90.72 um, 95.04 um, 4.32 um | 051, own `pin-offsets` | b54b766 |
| facing pin offset | 0 | 0.000 um on 4,464 pairs | 051, own `pin-offsets` | b54b766 |
| scan shift through every chain | all | 4 of 4 tile, 20 of 20 top | 051, own `scan-shift` | b54b766 |
| DRC, LVS | clean | both levels clean (DRC sampled, LVS without devices) | 050 (tile), 051 (top) | b54b766 |

## Release 1.1

Release 1.1 is commit bbc9d5a, signed off from a fresh clone under the
release bars in run 047. It differs from release 1.0 (commit d3c86e6, run
044) in the top's hold repair, which uses the kit's slowest delay cell
alone, and in some checks (doc/release.rst).

## Using it

| command | what it does |
|---|---|
| `.ci/run` | the test command: model and unit tests, the four-state reset run, the function checks of both levels (bench, coverage, mutants) with the sign-off command, the tile through global placement with its checks, equivalence and early sign-off, and the top's synthesis with its early sign-off |
| `make` | the views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF; the top in a make of its own once the tile's views exist |
| `make handoff` | the views and the stand-alone SDC of each mode for both levels, gathered in build/handoff/ with a manifest of sizes, checksums, commit and sign-off verdicts (doc/integration.rst) |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on each, then the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | flat timing, pin offsets and channels, SLVT share, utilization and the scan shift |
| `make tile-stage-power STAGE=8_cts` | the tile's power at a layout stage, by class, with the workload's activity played at the measured tile's ports; `POWER_TILE=dut.u_tile_r0_c1` plays another tile's |
| `make power-breakdown` | the sign-off's power of both levels by class, unit and level, in build/power/breakdown/ |

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Verilator, KLayout, Python 3 with pytest, the ASAP7 platform under
`$FLOW_HOME`, and four tools for synthesis, layout, simulation and
equivalence, which tools/README.rst lists with their versions and the steps
they run. `build/` is the work area.

## Open items

- Release 1.2 has no fresh-clone run of its final commit under the release
  bars: run 050 (commit 50acc94) passed the tile and stopped at the top's
  electrical check, one slew of 326 ps against 320 ps, and the fixed top
  (commit b54b766) was signed off whole in the working checkout (run 051).
  `make handoff` has not run on release 1.2.
- The top holds 2,168 hold cells, over the aim of 2,000 that release 1.1
  met with 1,637 (run 051). They stand mostly between the tiles and the
  east and south strips, which the strips' 17-level tree reaches after the
  tiles' boundary registers (run 041). A trunk to the strips from the
  array's middle, as the tiles' H-tree has, would shorten that tree; it is
  not built.
- The array's skew is 94.6 ps at SS against the limit of 100 ps, from
  63.7 ps in release 1.1, and the top's port skew 42.9 ps against 50 ps,
  from 33.6 ps (run 051). The strips' latest registers now come about 60 ps
  after the tiles' latest. The cause was not traced.
- Timing margins are thin in the tile: setup at SS +0.42 ps, on a credit
  input, and hold at FF +2.28 ps (run 050). In flat timing the tiles' own
  paths keep +10.0 ps of setup and +8.1 ps of hold (run 051).
- The sign-off counts every tile at the measured column-0 tile's power. A
  column-1 tile estimates 9.98 mW with its own activity (run 048), and no
  sign-off run measures it.
- Mutants that survive (doc/design_review.rst): the tile's stuck column-0
  term of the west force valid (survivor 107 of the tile's draw, 104 in
  release 1.1), equivalent at the ports; the tile's stage-6 priming term of
  the new range gate (survivor 26), which only four-state simulation sees
  and which the pipeline's unit test now catches; and the reset of one
  tile's slot register in the top's draw, equivalent.
- DRC reads a sample of windows, as the sign-off command does for large
  dies, LVS traces metal to pins and extracts no devices, since the kit has
  no LVS deck, and the kit has no antenna rules.
- No bench runs the function after a scan shift without a reset.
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
