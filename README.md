# Nakusp-PIA

Nakusp-PIA is the non-bonded pair-interaction array of a molecular-dynamics
node chip. Streaming atoms arrive on a 256-bit west ingress, meet the five
resident atoms held in each of sixteen tiles (a 4 x 4 array), and leave on a
256-bit east egress with the force that the residents exert on them. Each
resident keeps the opposite force in its own accumulator, which the south
strip unloads at the end of a batch. The block is hardened in ASAP7 at
1.0 GHz as two levels: `pia_tile`, placed sixteen times, and `pia_top` with
its west, east and south strips.

![Placed tile](doc/pictures/pia_tile_placed.png)

*The placed tile, 88.56 um square (run 012). Lanes enter on the west edge and
leave on the east edge (M4); the column bus and unload command cross north
to south (M5).*

## Status

Not signed off. The RTL of both levels is complete at size and passes the
top-level bench against the reference model. The tile is placed at its
target; routing, clock trees and the sign-off runs are open.

| target | limit | measured | run, commit |
|---|---|---|---|
| pairs per cycle, sustained workload | at least 15.9 | 16.00 | bench `workload`, cb277f0 |
| latency, ingress to egress | at most 28 cycles | 28 | bench `latency`, cb277f0 |
| bench runs on the RTL | 12 of 12 | 12 of 12 pass | `signoff --only bench`, cb277f0 |
| tile cells (first synthesis) | planned 26,000, ceiling 52,000 | 23,127 | run 011 |
| tile placed setup slack at SS, 5% OCV | within 50 ps of the period | -12.0 ps (TNS -673 ps) | run 012, 15909ca |
| tile side, utilization after scan swap | multiple of 2.16 um, 58% | 88.56 um, 57.2% | run 012 |
| top cells, tiles excluded | planned 14,000, ceiling 28,000 | open | |
| setup and hold at SS and FF, both modes | met | open | |
| skew across the array | at most 100 ps | open | |
| static IR drop | 1% tile, 2% top | open | |
| SLVT share | at most 35% | tile 9.6% placed (run 012) | |
| DRC, LVS | clean | open | |

## Using it

| command | what it does |
|---|---|
| `.ci/run` | the test command: model and unit tests, the four-state reset run, the function checks of both levels with the sign-off command, the tile flow through global placement with its early sign-off, and the top flow |
| `make tile-place` | the tile from RTL through detailed placement |
| `make ci-tile` | the tile through global placement, its checks and the equivalence check |
| `make tile-picture` | the placed tile's picture in doc/pictures |

The flow needs the installed `signoff` command (the project's sign-off),
OpenROAD, Verilator, KLayout, Python 3 with pytest, the ASAP7 platform under
`$FLOW_HOME`, and four tools for synthesis, layout, simulation and
equivalence, which tools/README.rst lists with their versions. `build/` is
the work area; make it a link to a cache folder if you like.

## Documents

- doc/interface.rst: ports, records, arithmetic, order rules, reset, latency.
- doc/plan.rst: the implementation plan, stage map, tile ports and floorplan.
- doc/design_review.rst: the review's findings and the runs that cover them.
- runs/: the table of runs and a record of each run that decided something.
