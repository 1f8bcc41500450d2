Resident count from the first synthesis
=======================================

The plan sized the tile at 26,000 cells with four resident slots and allowed
two to six after trial synthesis. The latency bound of 28 cycles caps the
count at five with the nine-stage pipeline (14 + P + N).

We synthesized the tile with the same script, constraints and libraries at
N = 4 and N = 5 and counted cells in the netlist.

.. list-table::
   :header-rows: 1

   * - NUM_RESIDENTS
     - cells
     - registers
     - area (um2)
     - latency (cycles)
   * - 4
     - 22,542
     - 5,967
     - 3,703.8
     - 27
   * - 5
     - 23,127
     - 6,181
     - 3,816.2
     - 28

Six would give 29 cycles and is out. Five comes nearest the planned 26,000,
so ``NUM_RESIDENTS`` is 5. The tile is still about 11% under the plan's
count with every function in place. We neither pad it nor cut it.

With five slots the twelve bench runs pass on the RTL, the sustained
workload gives 16.00 pairs per cycle and the latency run 28 cycles, at the
bound.
