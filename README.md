# Nakusp-PIA

Nakusp-PIA is the non-bonded pair-interaction array of a molecular-dynamics
node chip. Streaming atoms arrive on a 256-bit west ingress, meet the five
resident atoms held in each of sixteen tiles (a 4 x 4 array), and leave on a
256-bit east egress with the force that the residents exert on them. Each
resident keeps the opposite force in its own accumulator, which the south
strip unloads at the end of a batch. The block is hardened in ASAP7 at
1.0 GHz as two levels: `pia_tile`, placed sixteen times, and `pia_top` with
its west, east and south strips.

![Routed tile](doc/pictures/pia_tile_routed.png)

*The routed tile, 90.72 um square (run 036). Lanes enter on the west edge and
leave on the east edge on M4; the column bus and unload command cross north
to south on M5. The placed top is in doc/pictures/pia_top_placed.png.*

## Status

Both levels are signed off. The tile's whole sign-off run gives SIGNOFF PASS
(run 036, layout of commit 00c4f72), and so does the top's (run 038, layout
of commit e5716f4). Both ran with --record, so runs/signoff.csv holds the
figures of both, and signoff/pending is empty. The project's own checks pass
on both final layouts (run 039). `make signoff` in a fresh clone, from an
empty build folder, repeats all of it with the same figures (run 040).

A second review of the plan raised four cases (doc/design_review.rst, items
9 to 12). Two needed RTL changes after the freeze: eight local-sum entries
per tile, so that a row keeps one atom every two cycles with two matches per
tile (the array gave 9.85 pairs per cycle with four), and the egress valid
bits on `rst_n` straight from the pin, so that the egress offers nothing
after an edge that samples it low. Both levels were rebuilt from RTL. The
tile grew one step of the grid, to 90.72 um, and the top keeps its pitch and
die with narrower channels.

Figures name the run in runs/ that made them (runs/runs.csv and the records
beside it). Bench, coverage and mutant figures come from the sign-off runs
036 and 038.

| target | limit | measured | source |
|---|---|---|---|
| pairs per cycle, every slot and exactly two slots per tile | at least 15.9 | 16.00 and 16.00 (one slot: 8.00, floor 7.95) | bench `workload` |
| latency, ingress to egress | at most 28 cycles | 28 (unmatched atoms 13) | bench `latency` |
| bench runs on the RTL | all | 12 of 12 | sign-off `bench` |
| coverage, lines and branches | 90% | 100%, 100% | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | tile 30 of 30 and 18 of 20 (run 038), top 30 of 30 and 18 of 20 | sign-off `mutants` |
| tile cells, synthesis | planned 26,000 | 24,290 (N = 5, eight local-sum entries) | run 036 |
| top cells, tiles excluded, synthesis | planned 14,000, ceiling 28,000 | 21,558 | run 038 |
| tile setup at SS, hold at FF, 5% OCV | met | +0.25 ps, +1.77 ps | run 036 |
| top setup at SS, hold at FF | met | +53.8 ps, +2.1 ps | run 038 |
| tile port skew, clock slew at TT | 50 ps, 60 ps | 6.3 ps, 32.8 ps | run 036 |
| skew across the array | at most 100 ps | 80.6 ps at SS, 54.2 ps at FF | own check `flat-timing`, run 039 |
| neighbour-path slacks | met | worst setup +260.2 ps, worst hold +12.0 ps at FF | own check `flat-timing`, run 039 |
| static IR drop | 1.0% tile, 2.0% top | tile 0.29%, top 0.61% VDD and 0.73% VSS | run 036, run 038 |
| SLVT share | at most 35% | tile 9.8%, top 7.2% | own check `vt-share`, run 039 |
| tile utilization after scan swap | 58% | 57.2% (62.9% routed) | own check `utilization`, run 039 |
| tile side, pitch, channels | 2.16 um grid, 8.64 um grid, at most 10 um | 90.72 um, 95.04 um, 4.32 um | own check `pin-offsets`, run 039 |
| facing pin offset | 0 | 0.000 um on 4,464 pairs | own check `pin-offsets`, run 039 |
| scan shift through every chain | all | 4 of 4 tile, 20 of 20 top | own check `scan-shift`, run 039 |
| DRC, LVS | clean | both levels clean | run 036, run 038 |

## RTL freeze

The RTL was frozen at the first landing. Changes since then name their
reason in the commit: the local-sum depth (commit e89e53f, run 035) and the
egress reset (commit b06aeae), both from the second review. The outlines
now:

| item | value |
|---|---|
| tile cell area after the scan swap | 4,483.3 um2 (4,004.5 um2 from synthesis, 24,290 cells) |
| tile side at 58% on the 2.16 um grid | 90.72 um, core 88.56 um with 1.08 um margins (88.56 um at freeze) |
| tile pitch on the 8.64 um grid | 95.04 um, channels 4.32 um (6.48 um at freeze) |
| top die | 408.24 x 395.28 um, west, east and south strips 15.12 um |

## Using it

| command | what it does |
|---|---|
| `.ci/run` | the test command: model and unit tests, the four-state reset run, the function checks of both levels (bench, coverage, mutants) with the sign-off command, the tile through global placement with its checks, equivalence and early sign-off, and the top's synthesis with its early sign-off |
| `make` | the hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF; the top in a make of its own once the tile's views exist |
| `make top-gds` | the top from RTL to the merged GDS, on the tile's views |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on each, then the own checks |
| `make own-checks` | flat timing, pin offsets and channels, SLVT share, utilization and the scan shift |

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Verilator, KLayout, Python 3 with pytest, the ASAP7 platform under
`$FLOW_HOME`, and four tools for synthesis, layout, simulation and
equivalence, which tools/README.rst lists with their versions and the steps
they run. `build/` is the work area.

## Open items

- Timing margins are thin at both levels: the tile meets setup at SS by
  0.25 ps and hold at FF by 1.77 ps after its ECO stage (run 036), and the
  top meets hold at FF by 2.1 ps (run 038). The tile's inputs keep 1.8 ps of
  hold rather than the 10 ps that the flow aims at for the skew between
  neighbour tiles, so the top's balanced tree to the tiles carries that
  margin now (run 037).
- Hold repair in the top adds about 13,700 buffers (13,655 on the layout of
  run 037: 5,921 in chains, 3,858 ahead of west-strip registers, 2,225 of
  the south strip's and 1,575 of the east strip's), because the strips'
  gated and ungated registers spread in clock arrival (run 024). The top
  holds 51,201 placed cells against 21,558 from synthesis; a tree that
  balances the strips' gated branches would remove most of them.
- The top's synthesized logic, 21,558 cells, is over the planned 14,000
  (the ceiling is 28,000); the row FIFOs alone are 4,096 flops.
- Mutants that survive: the tile's stuck column-0 term of the west force
  valid, which the top holds at zero by tying column 0's west force pins;
  the pair pipeline's slot register reset in one tile, which changes
  nothing at the ports in any run and is likely equivalent; and the unload
  sequencer's issued-all flag, which delays the BATCH_END record by one
  cycle, a timing that the interface does not bound. The reservation test
  of a tile's first pair survived the tile's recorded run (036); the stalls
  run now catches it, as the tile's mutation check alone showed (run 038).
- DRC reads a sample of windows, as the sign-off command does for large dies
  (36 of 100 windows in the tile, 336 of 1,680 in the top); LVS traces metal to pins and extracts no devices,
  since the kit has no LVS deck; the kit has no antenna rules.
- CI synthesizes the top but does not place it, since its layout needs the
  routed tile's views; `make ci-top` runs the top's placement checks outside
  CI.

## Documents

- doc/interface.rst: ports, records, arithmetic, order rules, reset, latency.
- doc/plan.rst: the implementation plan, stage map, tile ports, floorplan and clocking.
- doc/design_review.rst: the findings of both reviews and the runs that cover them.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every check that has not passed yet, with its figure.
