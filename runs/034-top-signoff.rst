Top sign-off
============

The whole sign-off of the routed top (run 025's layout, on the tile views of
run 031) was run with the tile's PASS of run 032 beside it. Verdict lines,
notes left out::

    signoff 1.6d: pia_top (block, asap7); logs in /var/cache/nakusp-pia/build/signoff/pia_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  structure    7 of 7 items passed, 83 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    2 of 2 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 419 s
    PASS  rtl          6 of 6 items passed, 468 s
    PASS  bench        15 of 15 items passed, 618 s
    PASS  placement    4 of 4 items passed, 657 s
    PASS  gatesim      24 of 24 items passed, 761 s
    PASS  grid         7 of 7 items passed, 770 s
    PASS  macros       7 of 7 items passed, 812 s
    PASS  parasitics   3 of 3 items passed, 824 s
    PASS  electrical   13 of 13 items passed, 825 s
    PASS  slack        36 of 36 items passed, 831 s
    PASS  corners      11 of 11 items passed, 836 s
    PASS  power        3 of 3 items passed, 933 s
    PASS  lvs          7 of 7 items passed, 1088 s
    PASS  exceptions   3 of 3 items passed, 1217 s
    PASS  constrained  19 of 19 items passed, 1218 s
    PASS  clocks       10 of 10 items passed, 1218 s
    PASS  sdc          20 of 20 items passed, 1220 s
    PASS  ir           2 of 2 items passed, 1380 s
    PASS  routing      6 of 6 items passed, 1634 s
    PASS  mutants      2 of 2 items passed, 2345 s
    FAIL  drc          3 of 4 items passed, 4910 s
            fail pending/*: nothing fails under the pending row pia_top:drc: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pia_top: run once with --record, and commit it
    figures: bench_pairs_per_cycle=16 bench_latency_cycles=28 synth_cells=21798 die_area_um2=1.6137e+05 core_area_um2=1.5704e+05 cell_area_um2=7371.1 wire_length_um=4.9068e+05 power_mw=170.65 period_ns=1 setup_slack_ns=0.088168 hold_slack_ns=0.002989 timed_endpoints=47246 exceptions=3 excepted_endpoints=20
    SIGNOFF FAIL pia_top (not signed off): 28 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, faults

Figures from the report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold (worst corner)
     - +88.2 ps, +3.0 ps
   * - clock latency, skew at the top's registers
     - 506 ps, 37.1 ps
   * - placed cells, cell area
     - 51609, 7371 um2
   * - die
     - 408.24 x 395.28 um
   * - IR drop (worst rail)
     - 0.78%
   * - workload power
     - 170.6 mW
   * - DRC markers judged, router markers
     - 0, 0
   * - cells over all levels
     - 398928

Failing items:

- ``drc``: pending/*: nothing fails under the pending row pia_top:drc: remove the row
- ``record``: run: runs/signoff.csv has no row for pia_top: run once with --record, and commit it

Verdict: FAIL.

Every check that judges the design passes: DRC ran 258 rules with no marker
beyond those that stock blocks break, LVS, slack in both modes at every
corner, gatesim 24 of 24, equivalence, IR drop (0.65% VDD, 0.78% VSS against
2%), and levels, on the tile's PASS of run 032. The two failures are the
run's bookkeeping. The pending list held a row for DRC from an earlier,
unfinished run, and a row under which nothing fails is itself a failure.
runs/signoff.csv has no figures of the top yet, which the record check needs;
the next whole run takes --record, which writes them. The DRC row is gone
from the pending list; the record row stays until that run.
