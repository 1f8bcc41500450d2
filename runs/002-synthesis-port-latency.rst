Synthesis: port paths and the clock tree
========================================

The first netlist of the tile missed the clock by 214 ps by the synthesis estimate. The two worst paths ran from
the unload register to ``south_unload_data`` and from ``tile_col`` into the force-lane output register, and a third,
through the pair pipeline's first subtraction, had been built as a ripple of full adders.

Cause
-----

With no latency in the constraints, synthesis counts a port delay from the clock's source and adds its own
estimate of the tree (162 ps here, deeper behind the clock gates) to every register. The sign-off counts port
budgets from the registers' mean clock arrival, where the tree cancels. Synthesis therefore saw port paths a tree
too short, and register paths behind clock gates a little long, and spent its effort in the wrong places.

Fix
---

The synthesis script sets a zero clock latency after reading the constraints, so ports count from the registers'
clock as they do at sign-off. The straps got their own short budget at the same time (see run 005).

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - area (um2)
     - estimated slack (ps)
     - latest path
   * - 001
     - 22,551
     - 3,681.2
     - -214
     - ``u_unload.unload_active`` to ``south_unload_data[29]``
   * - 002
     - 22,535
     - 3,701.7
     - -59
     - ``u_unload.unload_active`` to ``south_unload_data[84]``

From the estimate of run 001::

    Path from u_unload.unload_active$_DFF_P_/QN to south_unload_data[29]: starts at 0.000, arrives at 182.005,
    is needed at 75.609, slack -106.396
    Path from tile_col[1] to u_join.east_force_data[25]$_DFF_P_/D: starts at 565.191, arrives at 1039.548,
    is needed at 966.627, slack -72.920

The remaining miss of run 002 is the unload path, which needs the RTL change described in run 007.
