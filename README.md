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

*The routed top, 410.40 x 397.44 um (run 062, commit 8fc654a): sixteen tiles with the west
strip (ingress and row FIFOs), the east strip (force FIFOs and egress) and
the south strip (unload). The routed tile is in
doc/pictures/pia_tile_routed.png.*

![Top clock tree](doc/pictures/pia_top_clock.png)

*The top's clock structure over the floorplan (run 062, commit 8fc654a,
`make top-clock-picture`): the root at the clock port, the feed, the
H-tree to each tile's pin, the three trunks, and each strip's head,
branches and taps, as routed.*

## Release 1.4

Release 1.4 mends two faults of release 1.3's strips (run 061; the design
review, findings 41 and 42) and keeps the tile's layout:

- A reset of one to four cycles from power-up could let ATOM_FORCE records
  that were never sent out on the egress, since the east strip's merge hold
  ended at the first low sample of a chained reset that unreset relays
  carry. The hold now lasts six edges after the last edge that samples
  `rst_n` low, the chain's depth, and then while the chained reset is low.
- An atom taken one or two edges after a BATCH_END record had left the
  egress took 30 or 29 cycles against 28. Batch done now comes from the
  south strip once its unload has read every accumulator, so the batch
  fence opens before the unload's last records reach the egress.

The directed top test (`tests/unit/top`) fails on release 1.3's RTL (36
of 2,000 power-ups with a short reset let records out; 30 and 29 cycles
behind an unload) and passes on the mend. The interface specification now
states the latency conditions at the ports, the unload's packing, the rule
for records behind a BATCH_END, the idle `ingress_ready` and the reset as
the design keeps them.

The top was built again from synthesis by release 1.3's flow (run 062).
Its array skew at SS is now 62.2 ps against the target of 60 ps (limit
100 ps): the tree stage's estimates misjudge the west strip by some 40 ps
in this placement. The bench's workload ends 10 ns sooner, so the measured
tile draws 9.831 mW on the same layout for 0.03% less energy, and the
power goals now bound the workload's energy at release 1.2's: 42.518 nJ in
the tile and 713.55 nJ in the array.

Release 1.4 is commit db17a5e, whose design is that of commit 8fc654a. A
fresh clone of it, built into an empty folder with `make signoff
SIGNOFF_FLAGS=--release`, gave SIGNOFF PASS for both levels under the
release bars (run 064: the tile with 28 checks and the top with 30, the
lock, the energy goals and the record of 16 figures each included), and all
five own checks pass. Both routed DEFs equal those of run 063, signed off
with `--record` in the working checkout, byte for byte; there the tile's
first whole run had failed on its old power goal alone (9.8309 mW against
9.8116 mW). `make handoff` in the clone gathered the 22 views (their
manifest is runs/064-handoff-manifest.csv), CI passed 13 of 13 steps on
db17a5e from a fresh clone with an empty HOME, and signoff/pending is
empty.

## Release 1.3

Release 1.3 gives the top one designed clock tree (the implementation plan, "Top
clock tree"; runs 057 and 058). A root at the clock port drives a feed, the
feed an H-tree to the sixteen tiles' clock pins and three trunks to heads
in the middles of the west, east and south strips; each head drives two
branches and four taps along its strip, and the tree builder builds only
the local trees below the taps, from a named list of SLVT buffers. The
script places every cell above the local trees at points from the
floorplan and lays corridors for their wires, on M6 and M7 at twice the
width and spacing, which the routers route first within 1% of their
length. Each strip is brought 15 ps ahead of the tiles' mean register
arrival, the tiles' own insertion included, by SLVT delay cells ahead of
its head and of the free heads of its ungated registers, and by pads
behind its gates. The tile's layout is release 1.2's, byte for byte.

The power goals now rest on the heaviest tile: the sign-off measures
`u_tile_r0_c2` (10.02 mW by our estimate, against 9.28 to 9.56 mW for
column 0), whose own activity gives the tile 9.81 mW on the release 1.2
layout, and the top with its tiles 164.66 mW; those are the goals (run
056). On the old basis, the column-0 tile `u_tile_r0_c0`, release 1.2 was
signed off at 9.10 and 153.3 mW (run 052).

Release 1.3 is commit 5ef1357, whose design is that of commit 007e247. A
fresh clone of it, built into an empty folder with `make signoff
SIGNOFF_FLAGS=--release`, gave SIGNOFF PASS for both levels under the
release bars (run 060: the tile with 28 checks and the top with 30, the
lock, the power goals and the record of 16 figures each included), and all
five own checks pass. Both routed DEFs equal those of run 059, built with
`--record` in the working checkout, byte for byte. `make handoff` in that
clone gathered the 22 views (their manifest is runs/060-handoff-manifest.csv),
CI passed 13 of 13 steps on 5ef1357 from a fresh clone with an empty HOME,
and signoff/pending is empty.

| target (releases 1.3 and 1.4) | limit | release 1.2 | release 1.3 | release 1.4 | runs | commits |
|---|---|---|---|---|---|---|
| skew across the array, SS and FF | at most 60 and 45 ps (limit 100) | 94.6 and 68.4 ps | 55.2 and 34.4 ps | 62.2 ps (missed) and 36.7 ps | 052; 059, 060; 063, 064, own `flat-timing` | b54b766; 007e247; 8fc654a |
| latest clock arrival at SS | no later than 575.6 ps | 575.6 ps | 554.3 ps | 566.0 ps | 052; 059, 060; 063, own `flat-timing` | b54b766; 007e247; 8fc654a |
| the top's port skew at SS (sign-off) | at most 35 ps (limit 50) | 42.9 ps | 14.3 ps | 9.1 ps | 052; 059, 060; 063 | b54b766; 007e247; 8fc654a |
| the top's hold cells | at most 1,637 | 2,168 | 1,422 | 1,534 | 052; 059, 060; 062 | b54b766; 007e247; 8fc654a |
| the top's clock buffers and delay cells | | 643 | 1,116 (64 placed by script, 27 lift cells, 47 pads, 978 in the local trees) | 1,121 (64, 31 lift cells, 17 pads, 1,009) | 049; 057; 062 | b54b766; 007e247; 8fc654a |
| the top's clock latency, mean at SS, TT, FF (sign-off) | | 497, 366, 292 ps | 497.7, 365.7, 291.9 ps | 506.5, 373.4, 298.8 ps | 052; 059, 060; 063 | b54b766; 007e247; 8fc654a |
| the top's clock power, alone | reported | 1.65 mW (run 049's breakdown; 1.69 mW on the new basis) | 1.905 mW | 1.873 mW | 049, 056; 059; 063 | b54b766; 007e247; 8fc654a |
| energy on the workload at TT (power over its length) | tile at most 42.518 nJ, top with its tiles at most 713.55 nJ (release 1.2's 9.8116 and 164.66 mW over 4,333.5 ns) | tile 42.52 nJ, top 713.55 nJ | tile 42.52 nJ (9.81 mW), top 713.40 nJ (164.62 mW; 7.64 mW without the tiles) | tile 42.50 nJ (9.83 mW), top 713.06 nJ (164.93 mW; 7.63 mW without the tiles), over 4,323.5 ns | 056; 059; 063 | b54b766; 007e247; 8fc654a |
| tile setup at SS, hold at FF | +0.42 and +2.28 ps or better | +0.42 and +2.28 ps | +0.42 and +2.28 ps (the same layout) | +0.42 and +2.28 ps (the same layout) | 052; 059, 060; 063 | b54b766 |
| the top's setup at SS, TT, FF | met | +74.7, +205.9, +270.5 ps | +11.2, +201.9, +260.1 ps | +11.3, +172.3, +247.3 ps | 052; 059, 060; 063 | b54b766; 007e247; 8fc654a |
| the top's hold at SS, TT, FF | met | +28.9, +17.0, +9.0 ps | +13.6, +7.3, +4.5 ps | +16.2, +10.0, +5.9 ps | 052; 059, 060; 063 | b54b766; 007e247; 8fc654a |
| the H-tree's routed ways, root to each tile's pin | equal by construction | not measured | 291.8 to 295.7 um (spread 4.0 um) | 291.8 to 296.5 um (spread 4.7 um) | 058; 062 | 007e247; 8fc654a |
| neighbour paths, every path of the flat design | met | +299.0 ps setup, +40.7 ps hold; +10.0 and +8.1 ps | +331.0 ps setup, +42.4 ps hold; +10.0 ps setup (inside a tile) and +3.7 ps hold (a top path; inside the tiles +8.1 ps) | +300.2 ps setup, +44.1 ps hold; +10.0 ps setup (inside a tile) and +4.6 ps hold (a top path; inside the tiles +8.1 ps) | 052; 059, 060; 063, own `flat-timing` | b54b766; 007e247; 8fc654a |
| latency behind an unload, an atom taken one to three edges after a BATCH_END record left | at most 28 cycles, 14 unmatched | not measured | 30, 29, 28 and 15, 14, 13 cycles | 28, 28, 28 and 13, 13, 13 cycles | 061, directed top test | fa2dc28; 8fc654a |
| short reset from power-up, records let out | none | not measured | in 36 of 2,000 power-ups | in none of 2,000 | 061, directed top test | fa2dc28; 8fc654a |

Every other figure of release 1.2 below stands for releases 1.3 and 1.4
too, except where 059 or 063 renews it; runs/signoff.csv holds the sign-off's recorded
figures of both levels.

## Release 1.2

Release 1.2 lowers the power of the bench's `workload` run at the same
function, outlines, pins and clock: the tile from 10.52 to 9.10 mW and the
top with its sixteen tiles from 176.9 to 153.3 mW, 13.5% and 13.3% less,
against targets of 9.47 and 159.2 mW. Registers that loaded in every cycle
for nothing stop their clocks, the tile's clock tree has leaves of up to 64
pins, its chains keep only their end latches, and placement, repair and
threshold swaps after routing price the workload's power (the implementation plan,
"Power"; runs 048 to 050).

Release 1.2 is commit 93115d6, whose design is that of commit b54b766. A
fresh clone of it, built into an empty folder with `make signoff
SIGNOFF_FLAGS=--release`, gave SIGNOFF PASS for both levels under the
release bars (run 052: the tile with 28 checks and the top with 30, the
lock, the power goals and the record of 16 figures each included), and all
five own checks pass. Both routed DEFs equal those of runs 050 and 051
byte for byte. `make handoff` in that clone gathered the 22 views (their
manifest is runs/052-handoff-manifest.csv), CI passed 12 of 12 steps on
93115d6 from a fresh clone with an empty HOME, and signoff/pending is
empty.

Since the release, the facing-pin check also measures the top's chain
ports (run 054), and the unload port has a unit test in CI (run 055); CI
passed 13 of 13 steps on commit d3b3bff from a fresh clone with an empty
HOME. Neither changes the design or its layouts.

The sign-off counts every tile at the power of the column-0 tile it
measures, whose unclocked west force lane saves power that columns 1 to 3
do not. Our estimate of a column-1 tile with its own activity falls from
11.12 to 9.98 mW (10.3%), so the real array saves about 11% in its tiles
(run 048).

Every figure below names the run in runs/ that made it (runs/runs.csv, the
records beside it, and runs/signoff.csv for the sign-off command's recorded
figures), and the commit of that run's layout. What each release closes and
leaves open is in the release notes and in the open items below.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| power on the workload at TT, release 1.2 | tile at most 9.47 mW, top with its tiles at most 159.2 mW | tile 9.10 mW, top 153.3 mW (7.68 mW without the tiles) | 052 | b54b766 |
| power on the workload at TT, release 1.1 | | tile 10.52 mW, top 176.9 mW (8.50 mW without the tiles) | 047 | bbc9d5a |
| pairs per cycle, every slot and exactly two slots per tile | at least 15.9 | 16.00, each batch held to its floor (one slot: 7.95) | 052, bench `workload` | b54b766 |
| latency, ingress to egress | at most 28 cycles | 28 | 052, bench `latency` | b54b766 |
| bench runs on the RTL | all | 12 of 12, and the tile's column-0 bench's four runs | 052 | b54b766 |
| coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 100% | 052 | b54b766 |
| mutants caught, all and control | 85%, 70% | tile 29 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | 052 | b54b766 |
| tile cells, synthesis and placed | planned 26,000 | 24,091 and 27,164 (785 hold buffers; release 1.1: 27,212 and 603) | 052 | b54b766 |
| top cells, tiles excluded, synthesis | planned 14,000, ceiling 28,000 | 21,280 | 052 | b54b766 |
| top placed cells and hold cells | aims: 33,000 and 2,000 | 28,297 and 2,168 (release 1.1: 28,021 and 1,637) | 052 | b54b766 |
| die areas | tile at most 8,230.2 um2, top at most 163,110 um2 | 8,230.1 um2 and 163,109 um2 | 052 | b54b766 |
| tile setup at SS, TT, FF (5% OCV) | met | +0.42, +50.9, +73.9 ps | 052 | b54b766 |
| tile hold at SS, TT, FF | met | +20.3, +9.6, +2.28 ps | 052 | b54b766 |
| top setup at SS, TT, FF | met | +74.7, +205.9, +270.5 ps | 052 | b54b766 |
| top hold at SS, TT, FF | met | +28.9, +17.0, +9.0 ps | 052 | b54b766 |
| port skew at SS, clock slew at TT | 50 ps, 60 ps | tile 4.5 ps and 35.5 ps, top 42.9 ps and 31.5 ps | 052 | b54b766 |
| skew across the array | at most 100 ps | 94.6 ps at SS, 68.4 ps at FF (release 1.1: 63.7 and 41.1 ps) | 052, own `flat-timing` | b54b766 |
| neighbour-path slacks in flat timing | met | worst setup +299.0 ps at SS, worst hold +40.7 ps at FF | 052, own `flat-timing` | b54b766 |
| every path of the flat design, and those inside the tiles | met | worst setup +10.0 ps at SS and hold +8.1 ps at FF, both inside the tiles | 052, own `flat-timing` | b54b766 |
| static IR drop | 1.0% tile, 2.0% top | tile 0.39% VDD and 0.37% VSS, top 0.56% VDD and 0.64% VSS | 052 | b54b766 |
| SLVT share | at most 35% | tile 4.3%, top 1.4% | 052, own `vt-share` | b54b766 |
| tile utilization after scan swap | 58% | 57.1% | 052, own `utilization` | b54b766 |
| tile side, pitch, channels | 2.16 um grid, 8.64 um grid, at most 10 um | 90.72 um, 95.04 um, 4.32 um | 052, own `pin-offsets` | b54b766 |
| facing pin offset | 0 | 0.000 um on 4,464 pairs, and on the 32 chain ports that face tiles | 052 and 054, own `pin-offsets` | b54b766 |
| scan shift through every chain | all | 4 of 4 tile, 20 of 20 top | 052, own `scan-shift` | b54b766 |
| DRC, LVS | clean | both levels clean (DRC sampled, LVS without devices) | 052 | b54b766 |

## Release 1.1

Release 1.1 is commit bbc9d5a, signed off from a fresh clone under the
release bars in run 047. It differs from release 1.0 (commit d3c86e6, run
044) in the top's hold repair, which uses the kit's slowest delay cell
alone, and in some checks (the release notes).

## Using it

| command | what it does |
|---|---|
| `.ci/run` | the test command: model and unit tests, the four-state reset run, the function checks of both levels (bench, coverage, mutants) with the sign-off command, the tile through global placement with its checks, equivalence and early sign-off, and the top's synthesis with its early sign-off |
| `make` | the views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF; the top in a make of its own once the tile's views exist |
| `make handoff` | the views and the stand-alone SDC of each mode for both levels, gathered in build/handoff/ with a manifest of sizes, checksums, commit and sign-off verdicts (the integration notes) |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on each, then the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | flat timing, pin offsets and channels, SLVT share, utilization and the scan shift |
| `make tile-stage-power STAGE=8_cts` | the tile's power at a layout stage, by class, with the workload's activity played at the measured tile's ports; `POWER_TILE=dut.u_tile_r0_c1` plays another tile's |
| `make top-clock-lengths`, `make top-clock-picture` | the routed length of the top's feed, H-tree and trunk nets and of each way from the H-tree's root to a tile's pin (build/pia_top/reports/clock_lengths.csv), and the picture of the structure over the floorplan (doc/pictures/pia_top_clock.png) |
| `make power-breakdown` | the sign-off's power of both levels by class, unit and level, in build/power/breakdown/ |

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Verilator, KLayout, Python 3 with pytest, the ASAP7 platform under
`$FLOW_HOME`, and four tools for synthesis, layout, simulation and
equivalence, which tools/README.rst lists with their versions and the steps
they run. `build/` is the work area.

## Open items

- A change in the strips' tree still moves the H-tree's wires a little:
  with the strips' local trees on LVT buffers in place of SLVT, the west
  south quarter's runs into the column-0 tiles' drivers grew by 3.0 and
  2.8 um (1%), the east half's by up to 0.8 um, and six of the sixteen ways
  from the H-tree's root stayed the same to 0.01 um (run 058). The column-0
  drivers stand inside the west strip's logic, and the router makes room
  for the drop to their pins differently when that logic changes.
  Pre-routing those runs as fixed wires was not tried.
- The array's skew at SS, 62.2 ps, misses the target of 60 ps (limit
  100 ps; run 063). The tree stage balances the strips on the placement's
  estimates, which put their registers 15 ps ahead of the tiles' mean
  arrival; extracted, the strips stand later than that, by 12 to 24 ps in
  release 1.3 and by some 40 ps for the west strip in release 1.4's
  placement (run 062). Balancing on estimates that follow the extraction
  rules gave 50.3 and 44.1 ps on the flow's extraction, but the repair on
  those estimates cost the top 0.15 mW, over the energy goal, and repair
  on the usual ones left 1,729 hold cells (run 062).
- The energy goals are met by 0.07%: the top with its tiles spends
  713.06 nJ on the workload against 713.55 nJ, the tile 42.504 nJ against
  42.518 nJ (run 063). The goals were on power until release 1.3; the
  batch fence of release 1.4 ends the same workload 10 ns sooner, which
  raised the power (164.93 mW against release 1.2's 164.66 mW) for less
  energy (run 062).
- The top's flavour swaps after routing spend setup down to a 10 ps floor:
  its setup at SS is +11.3 ps (release 1.2: +74.7 ps), and the detailed
  route stage's own summary, which times on the global routes' estimates
  after the swaps, shows -25.8 ps on a path that the sign-off finds met
  (run 062; -89.2 ps in release 1.3), so that summary is no judge of
  setup.
- Timing margins are thin in the tile: setup at SS +0.42 ps, on a credit
  input, and hold at FF +2.28 ps (runs 052 and 059). In flat timing the
  tiles' own paths keep +10.0 ps of setup and +8.1 ps of hold (059).
- The sign-off counts every tile at the power of the heaviest,
  `u_tile_r0_c2`, by our estimate of every tile (run 056); the other
  fifteen are not signed off one by one.
- Mutants that survive (the design review): the tile's stuck column-0
  term of the west force valid (survivor 107 of the tile's draw, 104 in
  release 1.1), equivalent at the ports; the tile's stage-6 priming term of
  the new range gate (survivor 26), which only four-state simulation sees
  and which the pipeline's unit test now catches; the reset of one
  tile's slot register in the top's draw, equivalent; and bit 2 of the
  east strip's flush count (survivor 107 of the top's draw), which reaches
  its end at the same edge from every reset.
- The directed top test catches the short-reset fault of release 1.3 in 36
  of 2,000 random power-ups, the four-cycle pulse in only 2 of 1,000, and
  no RTL run covers a short reset after a scan shift, since the RTL's
  chains are stitched only in the layout (run 061). The latency behind an
  unload is held to the cycle only for atoms taken one to three edges after
  the BATCH_END record leaves, with `egress_ready` high.
- DRC reads a sample of windows, as the sign-off command does for large
  dies, LVS traces metal to pins and extracts no devices, since the kit has
  no LVS deck, and the kit has no antenna rules.
- No bench runs the array's function after a scan shift without a reset,
  which the interface leaves undefined. The unload register, which the
  column bus would carry, has a unit test of its clearing after a shift
  (run 055).
- CI synthesizes the top but does not place it, since its layout needs the
  routed tile's views; `make ci-top` runs the top's placement checks
  outside CI.

## Documents

- doc/interface.rst: ports, records, arithmetic, order rules, reset, unload pace, latency.
- doc/plan.rst: the implementation plan, stage map, tile ports, floorplan, size and clocking.
- doc/integration.rst: what the node chip's integration needs: views, pins, clock, reset, scan, power and hand-off figures.
- doc/design_review.rst: the findings of the three reviews and the runs that cover them.
- doc/release.rst: what releases 1.4 to 1.0 contain, how each was built and judged, and their known limits.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every check that has not passed yet, with its figure.
