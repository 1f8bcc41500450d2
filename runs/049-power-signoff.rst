Release 1.2 sign-off in the working checkout
============================================

The tile of r7 (run 048) and a top built on its views were signed off in the
working checkout, the tile whole and the top with the checks of its recorded
figures, both with ``--record``.

Tile
----

``signoff run signoff/pia_tile.toml --record``: SIGNOFF PASS, 27 checks, the
lock and the power goal included.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 047)
     - run 049
   * - power on the workload
     - 10.52 mW
     - 9.10 mW
   * - setup at SS, TT, FF
     - +2.57, +53.5, +79.0 ps
     - +0.42, +50.9, +73.9 ps (corrected from +65.9, a slip; run 052)
   * - hold at SS, TT, FF
     - +14.7, +7.5, +2.26 ps
     - +20.3, +9.6, +2.28 ps
   * - port skew at SS, clock slew at TT
     - 5.3 ps, 36.8 ps
     - 4.5 ps, 35.5 ps
   * - mean clock arrival at SS
     - about 170 ps
     - 151.6 ps
   * - IR drop, VDD and VSS
     - 0.31%, 0.32%
     - 0.39%, 0.37%
   * - cells from synthesis, placed, hold buffers
     - 24,290, 27,212, 603
     - 24,091, 27,164, 785
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%

Setup at SS falls below release 1.1's +2.57 ps to +0.42 ps, on the credit
input from the east (``east_atom_credit`` to ``credits_held[0]``), a port
path with about 150 ps inside the tile. Both releases end on the same kind of
path; release 1.2's repairs also price the workload's power, and the flavour
swaps after routing leave the port paths within the 12 ps setup target that
their cells allow. The column bus feedthrough keeps +25.2 ps. Hold at FF is
+2.28 ps, above release 1.1's.

The two surviving mutants of the tile's draw:

- Survivor 26: the priming term of the stage-6 range gate stuck at 0. Then
  the stage's scaled-charge register keeps its power-up value until the
  first pair inside the cutoff. In two-state simulation, which the mutation
  check runs, that value meets a zero interpolated force and no output
  changes. The pipeline's four-state unit test now starts with pairs
  outside the cutoff and fails with X on the force for this mutant (commit
  7985102); the sign-off's draw counts only the design's own bench.
- Survivor 107 (control): the column-0 term of the west force valid stuck
  at 1, release 1.1's survivor 104 under a new number. The top ties the lane
  low, so every output is as with the term in place.

Top
---

The first top on the new tile views missed the shift mode's setup at SS by
332 ps on two chain ends (``u_tile_r0_c3/scan_out[1]`` to ``scan_out[1]``):
the functional constraints leave ``scan_out`` without a setup check, and the
repairs had strung about 50 slow buffers along those two nets. Behind the
tree the flow now holds the chain ends to their shift budget (commit
cd3358a), which changed nothing before the tree.

On the fixed top, ``signoff run signoff/pia_top.toml --record`` with the
checks of the recorded figures (bench, size, placement, routing, power,
slack, constrained, exceptions, levels and goals) passed all ten. The whole
top was signed off in the release run (run 050).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 047)
     - run 049
   * - power with the sixteen tiles
     - 176.9 mW
     - 153.3 mW
   * - power of the top's own cells
     - 8.50 mW
     - 7.68 mW
   * - setup at SS, TT, FF
     - +70.1, +195.3, +264.3 ps
     - +77.4, +208.3, +276.1 ps
   * - hold at SS, TT, FF
     - +27.1, +14.6, +9.0 ps
     - +29.2, +16.7, +8.6 ps
   * - cells from synthesis, placed, hold cells
     - 21,436, 28,021, 1,637
     - 21,280, 28,291, 2,168

The top's own power fell by 0.83 mW, 0.58 mW of it in the flops (the column
capture registers) and 0.24 mW in the clock tree, which has 643 cells
against 897. The hold cells rose from 1,637 to 2,168, over the aim of 2,000
that release 1.1 met: the tiles' new tree moved their boundary registers
against the strips. Their cause was not traced further in this run.

The power of both levels by class, unit and level is in
``runs/049-breakdown-release-1.2.md``:

.. list-table::
   :header-rows: 1

   * - class
     - tile mW, 1.1 to 1.2
     - top alone mW, 1.1 to 1.2
     - array mW, 1.1 to 1.2
   * - clock tree
     - 1.957 to 1.399
     - 1.891 to 1.652
     - 33.20 to 24.03
   * - clock gates
     - 0.192 to 0.220
     - 0.033 to 0.035
     - 3.11 to 3.56
   * - flops
     - 3.906 to 3.418
     - 3.101 to 2.524
     - 65.60 to 57.21
   * - lockup latches
     - 0.044 to 0.003
     - 0.012 to 0.010
     - 0.72 to 0.05
   * - hold cells
     - 0.048 to 0.046
     - 0.100 to 0.114
     - 0.86 to 0.85
   * - combinational
     - 4.286 to 3.967
     - 3.318 to 3.301
     - 71.89 to 66.78
   * - leakage
     - 0.089 to 0.046
     - 0.046 to 0.038
     - 1.47 to 0.77
   * - total
     - 10.523 to 9.099
     - 8.500 to 7.675
     - 176.86 to 153.26

Own checks
----------

``make own-checks`` on the layouts of run 049 passed all five:

- Flat timing: neighbour paths +297.2 ps setup at SS and +40.9 ps hold at
  FF; every path of the flat design +10.0 ps setup and +6.7 ps hold, both
  inside the tiles; skew over the array's registers 97.9 ps at SS and
  70.6 ps at FF, against 63.7 and 41.1 ps in release 1.1 and the limit of
  100 ps. The earliest register is a strip lockup latch (478.7 ps at SS),
  the latest an egress register of the east strip (576.7 ps), and the
  tiles' registers arrive from 497.8 to 517.8 ps. 2,048 registers of the
  tiles of columns 0 and 3 (384 and 128 in each tile) have no clock
  arrival, since the straps tie their gates off.
- Facing pins and channels: 4,464 pairs, worst offset 0.000 um; channels
  4.32 um.
- SLVT share: tile 4.3%, top 1.4% (release 1.1: 11.1% and 2.1%).
- Tile utilization: 57.1% after the scan swap.
- Scan shift: 4 of 4 tile chains, 20 of 20 top chains.

Not run here
------------

The top's drc, lvs, mutants, coverage, clocks and ir checks ran in the
release run (run 050), not in this one.
