Placed timing at SS
===================

The placed tile misses the 1,000 ps clock by 22 ps at SS (0.63 V, 100 C), with 5% derates and 30 ps of setup
uncertainty and ideal clocks, inside the goal of 50 ps.

Stages
------

Cells count every standard cell but taps, and utilization is their area over the core of 84.24 um square.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - synthesis
     - 22,542
     - 3,703.8
     - 52.2%
     - -63 (estimate)
     -
   * - scan swap
     - 22,542
     - 4,138.8
     - 58.3%
     -
     -
   * - global placement
     - 24,514
     - 4,294.8
     - 60.5%
     - -207.4
     - -10,349.7
   * - scan stitching
     - 24,522
     - 4,296.0
     - 60.5%
     - -216.2
     - -12,387.3
   * - detailed placement
     - 24,357
     - 4,289.8
     - 60.5%
     - -22.0
     - -701.1

Trials
------

We tried synthesis at high effort, high effort in the repair after placement, and two placement densities.
High synthesis effort kept the medium build::

    Note: [FLOW-047] pia_tile: the build of effort 2 goal balanced stands; effort 3 goal balanced rates 1.4% worse

The repair after placement gained 9 ps of WNS at high effort for about 15 s, and that is now the flow's setting.
Global placement did not change at high effort.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
     - SLVT
   * - 005
     - flow as it was
     - -31.2
     - -1,636.4
     - 24,396
     - 60.5%
     - 7.0%
   * - 006
     - synthesis at high effort
     - -31.2
     - -1,636.4
     - 24,396
     - 60.5%
     - 7.0%
   * - 007
     - repair at high effort
     - -22.0
     - -701.1
     - 24,357
     - 60.5%
     - 7.3%
   * - 008
     - density 0.62, with 007
     - -68.2
     - -5,515.6
     - 24,377
     - 60.4%
     - 5.7%
   * - 009
     - density 0.80, with 007
     - -32.5
     - -1,225.5
     - 24,292
     - 60.4%
     - 6.6%

Worst paths
-----------

The worst paths are logic, not wire. In the pair pipeline the router's breakdown gives 750 to 850 ps of logic and
buffers against 30 to 45 ps of wire, and the placement needed no guidance:

- Pair pipeline, stage 4 (``u_pipe.delta3`` to ``u_pipe.scaled_high4``), stage 8 (``u_pipe.scaled7`` to
  ``u_pipe.force_high8``), stage 2 (``u_pipe.delta1`` to the square partials) and stage 6 (``u_pipe.fraction5`` to
  ``u_pipe.product6``): a signed product and its sum in one cycle, 20 to 30 gates deep.
- ``u_unload.unload_active`` to ``south_unload_data``: the flag fans out to 113 AND gates ahead of the bus OR, and
  the path has 170 ps, of which its buffer tree takes 75 ps. Clearing the unload data register itself, so that
  the bus ORs a register output, would remove the gate and the fan-out.
- ``east_force_credit`` and ``east_atom_credit`` into the credit counters: the count's add and subtract behind an
  800 ps input budget.

From the placed report::

    Startpoint: u_pipe.delta3[2][14]$_DFF_P_   Endpoint: u_pipe.scaled_high4[2][25]$_DFF_P_   -21.97 slack (VIOLATED)
    Startpoint: u_unload.unload_active$_DFF_P_ Endpoint: south_unload_data[93] (output port)  -11.60 slack (VIOLATED)
    Startpoint: east_force_credit (input port)  Endpoint: u_join.u_east_credits.credits_held[2]$_DFF_P_  -9.36 slack (VIOLATED)

Not checked
-----------

- Timing here has ideal clocks and wires estimated from placement. Hold was read before any clock tree (worst
  +17.7 ps, from ``west_atom_data`` into the atom input buffer) and is not yet meaningful.
- Routability: no global route was run.
- The grid's IR drop against the tile's 1% limit was not analysed.
- The chains were traced in the DEF, not flushed in simulation.
