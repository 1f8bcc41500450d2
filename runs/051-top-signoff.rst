Top sign-off of release 1.2
===========================

The release run (run 050) stopped at the top's electrical check: one slew
of 326 ps against the 320 ps limit, at the input of a BUFx3 behind a BUFx24
on a long wire with a single load. The flow's last slew repair at global
route kept a 10% margin, and that wire came out of routing about 13% slower
than estimated. With a 20% margin (commit b54b766) the top was built again
in the working checkout on the same tile views and signed off whole with
``--record``: SIGNOFF PASS, 29 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 047)
     - run 051
   * - power with the sixteen tiles
     - 176.9 mW
     - 153.3 mW
   * - setup at SS, TT, FF
     - +70.1, +195.3, +264.3 ps
     - +74.7, +205.9, +270.5 ps
   * - hold at SS, TT, FF
     - +27.1, +14.6, +9.0 ps
     - +28.9, +17.0, +9.0 ps
   * - port skew at SS, clock slew at TT
     - 33.6 ps, 25.4 ps
     - 42.9 ps and 31.5 ps
   * - IR drop
     - 0.62% VDD, 0.74% VSS
     - 0.56% VDD and 0.64% VSS
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30 and 19 of 20
   * - placed cells, hold cells
     - 28,021, 1,637
     - 28,297, 2,168

The top's draw left these mutants alive: rtl/pia_pair_pipe.sv:51: u_tile_r2_c0.tile_rst_n inverted in 'slot[i] <= '0', in the logic of u_tile_r2_c0.u_pipe.slot.

Own checks on these layouts (``make own-checks``) passed all five: neighbour
paths +299.0 ps setup at SS and +40.7 ps hold at FF; every path of the flat
design +10.0 ps setup and +8.1 ps hold, inside the tiles; skew over the
array 94.6 ps at SS and 68.4 ps at FF; 4,464 facing pin pairs at 0.000 um;
SLVT share 4.3% in the tile and 1.4% in the top; tile utilization 57.1%;
scan shift 4 of 4 tile chains and 20 of 20 top chains.

Not run: a fresh-clone run of commit b54b766 under the release bars, and
``make handoff``.
