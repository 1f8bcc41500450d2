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

*The routed tile, 88.56 um square (run 031). Lanes enter on the west edge and
leave on the east edge on M4; the column bus and unload command cross north
to south on M5. The placed top is in doc/pictures/pia_top_placed.png.*

## Status

The RTL is frozen (see below). The tile is signed off: its whole sign-off
run gives SIGNOFF PASS (run 032). The top is not signed off yet. Its whole
sign-off run (run 034) passes every check that judges the design, DRC, LVS,
slack, gate-level simulation, IR drop and levels among them, but ends in
SIGNOFF FAIL on bookkeeping: a pending row left from an unfinished DRC run,
and no recorded top figures in runs/signoff.csv. The next whole run of the
top, with --record, is the open step.

Figures name the run in runs/ that made them (runs/runs.csv and the
records beside it); bench, coverage and mutant figures come from the
sign-off runs of run 032 and run 034.

| target | limit | measured | source |
|---|---|---|---|
| pairs per cycle, sustained workload | at least 15.9 | 16.00 | bench `workload` |
| latency, ingress to egress | at most 28 cycles | 28 (unmatched atoms 13) | bench `latency` |
| bench runs on the RTL | all | 12 of 12 | sign-off `bench` |
| coverage, lines and branches | 90% | 100% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | sign-off `mutants` |
| tile cells, first synthesis | planned 26,000 | 23,127 (N = 5) | run 011 |
| top cells, tiles excluded, synthesis | planned 14,000, ceiling 28,000 | 21,679 | run 020 |
| tile setup at SS, hold at FF, 5% OCV | met | +2.0 ps, +4.1 ps | run 032 |
| top setup at SS, hold at SS and FF | met | +88.2 ps, +3.0 ps | run 034 |
| tile clock skew, clock slew at TT | 30 ps at ports, 60 ps | 17.9 ps, 31.3 ps | run 032 |
| skew across the array | at most 100 ps | 74.3 ps at SS, 45.9 ps at FF | own check `flat-timing` |
| neighbour-path slacks | met | worst setup +353.5 ps, worst hold +20.7 ps at FF | own check `flat-timing` |
| static IR drop | 1.0% tile, 2.0% top | tile 0.30%, top 0.65% VDD and 0.78% VSS | run 032, run 034 |
| SLVT share | at most 35% | tile 10.3%, top 5.7% | own check `vt-share` |
| tile utilization after scan swap | 58% | 57.7% | own check `utilization`, run 033 |
| tile side, pitch, channels | 2.16 um grid, 8.64 um grid, at most 10 um | 88.56 um, 95.04 um, 6.48 um | own check `pin-offsets` |
| facing pin offset | 0 | 0.000 um on 4,464 pairs | own check `pin-offsets` |
| scan shift through every chain | all | 4 of 4 tile, 20 of 20 top | own check `scan-shift` |
| DRC, LVS | clean | both levels clean | run 032, run 034 |

## RTL freeze

The RTL is frozen as of this landing. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit. The outlines at
freeze:

| item | value |
|---|---|
| tile cell area after the scan swap | 4,308.5 um2 (3,857.9 um2 from synthesis, 23,576 cells) |
| tile side at 58% on the 2.16 um grid | 88.56 um, core 86.40 um with 1.08 um margins |
| tile pitch on the 8.64 um grid | 95.04 um, channels 6.48 um |
| top die | 408.24 x 395.28 um, west, east and south strips 15.12 um |

## Using it

| command | what it does |
|---|---|
| `.ci/run` | the test command: model and unit tests, the four-state reset run, the function checks of both levels (bench, coverage, mutants) with the sign-off command, the tile through global placement with its checks, equivalence and early sign-off, and the top's synthesis with its early sign-off |
| `make` | the tile's hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF |
| `make top-gds` | the top from RTL to the merged GDS, on the tile's views |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on each, then the own checks |
| `make own-checks` | flat timing, pin offsets and channels, SLVT share, utilization and the scan shift |

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Verilator, KLayout, Python 3 with pytest, the ASAP7 platform under
`$FLOW_HOME`, and four tools for synthesis, layout, simulation and
equivalence, which tools/README.rst lists with their versions and the steps
they run. `build/` is the work area.

## Open items

- The top's whole sign-off must run once more with --record (runs/034).
- Hold repair in the top added about 15,000 buffers, because the strips'
  gated and ungated registers spread 181 ps in clock arrival (run 024). The
  top holds 51,609 placed cells against 21,679 from synthesis; a tree that
  balances the strips' gated branches would remove most of them.
- The top's synthesized logic, 21,679 cells, is over the planned 14,000
  (the ceiling is 28,000); the row FIFOs alone are 4,096 flops. The whole
  array holds 497,625 placed cells against about 430,000 planned.
- The tile keeps 10 ps of extra hold margin on its inputs, not the 25 ps of
  the plan; flat timing finds at least 20.7 ps of hold on every neighbour
  path (run 033). Setup at SS in the tile has 2.0 ps to spare.
- The top's Liberty views are written from its SDC with the input driver in
  place, so their input arcs include it; the tile's views leave it out.
- Two mutants survive: the pair pipeline's slot register in one tile, which
  changes nothing at the ports in any run and is likely equivalent, and the
  unload sequencer's issued-all flag, which delays the BATCH_END record by one
  cycle; the interface gives no bound on unload timing that a test could hold.
- DRC reads a sample of windows, as the sign-off command does for large dies
  (36 of 81 in the tile); LVS traces metal to pins and extracts no devices,
  since the kit has no LVS deck; the kit has no antenna rules.
- CI synthesizes the top but does not place it, since its layout needs the
  routed tile's views; `make ci-top` runs the top's placement checks outside
  CI.
- `make signoff` has not yet been run from a clean checkout in one go; the
  figures here come from stages built one after another in this build
  folder, each restarted only when its inputs' content changed.

## Documents

- doc/interface.rst: ports, records, arithmetic, order rules, reset, latency.
- doc/plan.rst: the implementation plan, stage map, tile ports, floorplan and clocking.
- doc/design_review.rst: the review's findings and the runs that cover them.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every check that has not passed yet, with its figure.
