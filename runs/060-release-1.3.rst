Release 1.3 run: make signoff from a fresh clone
================================================

A fresh clone of commit 5ef1357 (the design of commit 007e247, with the
records of runs 057 to 059), with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--release``: both levels from RTL to GDS, the
sign-off command on each with the release bars, then the own checks. It
took 80 minutes on eight threads (the top's layout on four). Both routed
DEFs came out byte for byte the same as those of run 059, built in the
working checkout.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``pia_tile``, sign-off with ``--release``
     - SIGNOFF PASS, 28 checks, the lock, the power goal and the record
       included; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults; record 16 of 16 figures within 2% of runs/signoff.csv
   * - ``pia_top``, sign-off with ``--release``
     - SIGNOFF PASS, 30 checks, the lock, the power goal and the record
       included; not applicable: frozen, antenna, rebuilt, faults; record 16
       of 16
   * - own checks
     - 5 passed, 0 failed

The sign-off figures of both levels are those of run 059 (tile: setup
+0.42 ps at SS, hold +2.28 ps at FF, 9.8116 mW; top: setup +11.2 ps, hold
+4.5 ps, 164.62 mW against the goal of 164.66 mW), and so are the own
checks' lines::

    flat_timing: PASS worst neighbour slack 331.0 ps setup (SS), 42.4 ps hold (FF); worst of all paths 10.0 ps setup, 3.7 ps hold, inside the tiles 10.0 ps and 8.1 ps; clock skew 55.2 ps (SS), 34.4 ps (FF), limit 100 ps
    pin_offsets: PASS 4464 facing pin pairs, worst offset 0.000 um; 32 chain ports facing tiles, worst offset 0.000 um; channels 4.32 um between columns, 4.32 um between rows, limit 10 um
    vt_share: PASS tile 4.3%, top 3.9%, limit 35%
    utilization: PASS 57.1% after the scan swap, target 58% +- 1.5 points; 61.3% in the latest layout
    scan_shift: PASS tile: 4 of 4 chains (1643 to 1643 flops); top: 20 of 20 chains (2430 to 6572 flops)

``make handoff`` in the same clone then gathered 22 views in 64 seconds,
from commit 5ef1357 with no tracked file changed, and its manifest gives
both levels PASS from the reports that read the same DEF and GDS. The
manifest, as ``scripts/handoff_manifest.py`` wrote it there, is
runs/060-handoff-manifest.csv. The tile's abstract, netlist, Liberty and
SPEF views have release 1.2's checksums (runs/052-handoff-manifest.csv);
its GDS has release 1.2's size and another checksum, since the GDS writer
puts the time of writing into the file (two GDS files of the same layout
written this day differ in 1,290 bytes).

CI (``.ci/run``) from a fresh clone of 5ef1357, with an empty HOME and only
the system's directories on PATH, passed 13 of 13 steps in 15.3 minutes,
while this run went on beside it.
