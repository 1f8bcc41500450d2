Power basis: the heaviest tile
==============================

The sign-off measures one tile of the array with the bench's workload and
counts all sixteen at its figure. Until now that was ``u_tile_r0_c0``,
whose west force lane has no sender and whose lane buffer therefore stops
its clock (doc/plan.rst, "Registers"), so twelve of the tiles draw more
than the measured one (review finding 17). This run estimates every tile of
the array on the routed tile of release 1.2 (``11_eco``, commit b54b766),
each with the workload's activity played at its own ports
(``make tile-stage-power STAGE=11_eco POWER_TILE=dut.u_tile_rR_cC``, the
router's power at TT with the flow's wire estimates), and names the
heaviest as the measured instance.

.. list-table::
   :header-rows: 1

   * - tile, mW
     - column 0
     - column 1
     - column 2
     - column 3
   * - row 0
     - 9.28
     - 9.98
     - **10.02**
     - 9.76
   * - row 1
     - 9.42
     - 9.73
     - 9.89
     - 9.90
   * - row 2
     - 9.29
     - 9.92
     - 9.98
     - 9.80
   * - row 3
     - 9.56
     - 9.99
     - 9.96
     - 9.77

Column 0 draws 0.45 to 0.73 mW less than its row's heaviest tile, in the
clock tree (1.45 to 1.47 mW against 1.54 to 1.57) and the flops (3.44 to
3.57 mW against 3.64 to 3.75). ``u_tile_r0_c2`` is the heaviest, 10.02 mW,
and ``designs/pia_tile.json`` now names ``dut.u_tile_r0_c2`` as the bench
instance, so the sign-off measures it.

Baseline
--------

Release 1.2's layouts (a clone of commit 93115d6 with the build of run
052) were signed off for power on the new basis, with ``--only power``:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2 as signed off (``u_tile_r0_c0``)
     - release 1.2 on the new basis (``u_tile_r0_c2``)
   * - pia_tile
     - 9.10 mW
     - 9.81 mW (9.8116)
   * - pia_top with its tiles
     - 153.3 mW
     - 164.66 mW (7.67 mW without the tiles)

The top's run with ``--only power`` does not take the tile's figure from the
tile's partial run (its note: "the power of pia_tile is only what Liberty
and power.macro_mw state"), so the baseline's top configuration named the
tile's 9.8116 mW as ``macro_mw.pia_tile`` for that run alone. The goals of
both levels become these baseline figures: at most 9.8116 mW for the tile
and 164.66 mW for the top with its tiles.

Pricing the measured tile
-------------------------

The tile flow's placement, tree and repairs price the activity of the
measured instance, so a first build of the tile priced ``u_tile_r0_c2``'s
ports. Its layout then drew more power on that tile than release 1.2's,
though its timing was better (sign-off checks ``slack``, ``clocks`` and
``power`` alone, on the rebuilt tile):

.. list-table::
   :header-rows: 1

   * - tile priced on
     - ``u_tile_r0_c0`` (release 1.2)
     - ``u_tile_r0_c2``
   * - power on ``u_tile_r0_c2``
     - 9.81 mW
     - 10.34 mW
   * - setup at SS, hold at FF
     - +0.42 ps, +2.28 ps
     - +2.35 ps, +3.13 ps
   * - cells, cell area
     - 27,164, 4,806.5 um2
     - 27,410, 4,879.8 um2
   * - clock latency (sign-off)
     - 0.152 ns
     - 0.165 ns

So the flow keeps pricing the column-0 tile (``PRICE_INSTANCE`` in
``flow/power.mk``), the sign-off measures ``u_tile_r0_c2``, and the tile's
layout stays release 1.2's byte for byte.

Not run here: a whole sign-off of release 1.2 on the new basis; only the
power check was run at each level.
