Straps budget
=============

``tile_row`` and ``tile_col`` are tied by the top, so they never change. At the lane budget of 800 ps the logic
behind ``tile_col`` (first and last column, east readiness) had 170 ps and was the second worst path of the first
netlist. We first gave the straps an input delay of 0 ps.

The early sign-off refused that budget, since a port's largest input delay must be above zero::

    FAIL  sdc          18 of 20 items passed, 101 s
            fail input_delay/func: tile_col[0], tile_col[1], tile_row[0] and 1 more: [0, 0] ns as written at SS (max above 0)

The straps now carry 100 ps in functional mode and 3000 ps when shifting, like every other port there. With that,
the early run on the stitched DEF passed all it judges::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 4 s
    PASS  exceptions   3 of 3 items passed, 77 s
    PASS  constrained  19 of 19 items passed, 78 s
    PASS  sdc          20 of 20 items passed, 78 s
    SIGNOFF PARTIAL ...

That run used a configuration of our own with the port entries below; the project's configuration still lacks
them.

.. list-table::
   :header-rows: 1

   * - run
     - straps (ps)
     - cells
     - placed WNS (ps)
     - placed TNS (ps)
   * - 004
     - 0
     - 24,428
     - -37.3
     - -3,907.7
   * - 005
     - 100
     - 24,396
     - -31.2
     - -1,636.4

.. list-table:: Port entries for the tile's sign-off configuration
   :header-rows: 1

   * - name
     - modes
     - input_ns
     - output_ns
   * - ``north_unload_data*``
     - func
     - [0.0, 0.05]
     - [0.0, 0.8]
   * - ``scan_out*``
     - func
     - [0.0, 0.8]
     - [0.0, 0.2]
   * - ``tile_*``
     - func
     - [0.0, 0.1]
     - [0.0, 0.8]
   * - ``*``
     - func
     - [0.0, 0.8]
     - [0.0, 0.8]
   * - ``*``
     - shift
     - [0.0, 3.0]
     - [0.0, 3.0]

Each entry has the driver ``BUFx4_ASAP7_75t_R`` and a load of 5 fF, and the named entries stand ahead of ``*``.
