Own checks on the final layouts
===============================

``make own-checks`` on the tile of run 036 and the top of run 038, after the
top's sign-off had written its final DEF. The table is the script's summary
(``build/checks/summary.md``, written by scripts/own_checks.py)::

    | own check | verdict | figures |
    |---|---|---|
    | flat timing | PASS | worst neighbour slack 260.2 ps setup (SS), 12.0 ps hold (FF); clock skew 80.6 ps (SS), 54.2 ps (FF), limit 100 ps |
    | facing pins and channels | PASS | 4464 facing pin pairs, worst offset 0.000 um; channels 4.32 um between columns, 4.32 um between rows, limit 10 um |
    | SLVT share | PASS | tile 9.8%, top 7.2%, limit 35% |
    | tile utilization | PASS | 57.2% after the scan swap, target 58% +- 1.5 points; 62.9% in the latest layout |
    | scan shift | PASS | tile: 4 of 4 chains (1642 to 1642 flops); top: 20 of 20 chains (2478 to 6568 flops) |

Against run 033 the worst neighbour hold fell from 20.7 ps to 12.0 ps and the
skew over the array rose from 74.3 ps to 80.6 ps at SS. The new tile keeps
less hold at its inputs, and the balanced tree to the tiles (run 037) moved
the strips' registers against the tiles. Every neighbour path still meets.
A first pass of the SLVT check, started while the top's sign-off was
rewriting its folder, failed on the missing final DEF and was repeated.
