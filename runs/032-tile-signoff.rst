Tile sign-off
=============

The whole sign-off of the routed tile gives SIGNOFF PASS. It ran on the
layout of run 031 at commit 8a7c539 with the pending list of the next
commit, after the two fixes that the first whole run asked for: the lane
buffers keep their next entry open (setup at SS had missed by 70 ps at the
clock-gate enables), and the RTL checks arm only after eight cycles of reset
(gatesim had failed all 24 runs on a check that fired before reset reached
it). The first run of this layout failed only on a pending row that no
longer had a failure under it; the row was removed and the run repeated.

Verdict lines::

    signoff 1.6d: pia_tile (block, asap7); logs in /var/cache/nakusp-pia/build/signoff/pia_tile
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  equiv        5 of 5 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  electrical   13 of 13 items passed, 120 s
    PASS  slack        30 of 30 items passed, 122 s
    PASS  corners      11 of 11 items passed, 129 s
    PASS  crossings    2 of 2 items passed, 150 s
    PASS  routing      6 of 6 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 504 s
    PASS  exceptions   3 of 3 items passed, 505 s
    PASS  clocks       10 of 10 items passed, 505 s
    PASS  constrained  19 of 19 items passed, 505 s
    PASS  sdc          20 of 20 items passed, 506 s
    PASS  rtl          6 of 6 items passed, 543 s
    PASS  bench        15 of 15 items passed, 610 s
    PASS  drc          3 of 3 items passed, 1148 s
    PASS  gatesim      24 of 24 items passed, 1158 s
    PASS  power        3 of 3 items passed, 1238 s
    PASS  mutants      2 of 2 items passed, 1248 s
    PASS  ir           2 of 2 items passed, 1294 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pairs_per_cycle=16 bench_latency_cycles=28 synth_cells=23576 die_area_um2=7842.9 core_area_um2=7465 cell_area_um2=4738.6 wire_length_um=1.428e+05 power_mw=10.207 period_ns=1 setup_slack_ns=0.002047 hold_slack_ns=0.004121 timed_endpoints=25636 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS pia_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Figures from the report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS (func), hold at FF
     - +2.0 ps, +4.1 ps
   * - clock latency, skew, slew at TT
     - 150 ps, 17.9 ps, 31.3 ps
   * - cells placed, cell area
     - 27,876, 4,738.6 um2
   * - IR drop
     - 0.30% (limit 1.0%)
   * - workload power
     - 10.2 mW
   * - DRC, router markers
     - 0 judged, 0

Not checked by this run: DRC on all windows (36 of 81 windows are read, as
the command does for a die of this size), devices in LVS (the kit has no LVS
deck), antennas (the kit has no rules). The setup margin of 2 ps at SS is
thin; the hold margin at the tile's inputs is 10 ps, not the 25 ps the plan
asked for (run 027).
