Own checks on both levels
=========================

``make own-checks`` ran on the routed tile of run 031 and the routed top of
run 025, with the top's final netlist and SPEF from its sign-off run
(build/signoff/pia_top). All five pass::

    | own check | verdict | figures |
    |---|---|---|
    | flat timing | PASS | worst neighbour slack 353.5 ps setup (SS), 20.7 ps hold (FF); clock skew 74.3 ps (SS), 45.9 ps (FF), limit 100 ps |
    | facing pins and channels | PASS | 4464 facing pin pairs, worst offset 0.000 um; channels 6.48 um between columns, 6.48 um between rows, limit 10 um |
    | SLVT share | PASS | tile 10.3%, top 5.7%, limit 35% |
    | tile utilization | PASS | 57.7% after the scan swap, target 58% +- 1.5 points; 63.5% in the latest layout |
    | scan shift | PASS | tile: 4 of 4 chains (1545 to 1545 flops); top: 20 of 20 chains (2479 to 6180 flops) |

Flat timing reads both levels' final netlists, each tile's SPEF at its
instance and the top's SPEF, setup at SS and hold at FF, each corner in a
session of its own. The worst link of each kind:

.. list-table::
   :header-rows: 1

   * - link
     - worst setup at SS (ps)
     - worst hold at FF (ps)
   * - atom lane, eastward
     - 635.6
     - 27.8
   * - force lane, eastward
     - 656.3
     - 20.7
   * - reset, eastward
     - 679.3
     - 34.8
   * - atom credit, westward
     - 649.2
     - 38.0
   * - force credit, westward
     - 634.3
     - 42.6
   * - column bus, southward
     - 353.5
     - 59.0
   * - unload command, northward
     - 667.2
     - 40.8

The tightest hold is on the force lane from column 1 to column 2 (20.7 ps),
where the top's H-tree reaches the far columns 35 ps after the near ones.
The clock skew across every register of the array is 74.3 ps at SS, within
the 100 ps limit. The whole array holds 497,625 placed standard cells, 9.8%
of them SLVT. Each check was seen to fail once on a bad input (the notes are
in each script's docstring).
