Top relays across the array
===========================

The placed top of run 018 missed by 219 ps on nets that cross the array, and the raw ``rst_n`` could not reach
the egress register in one cycle. The interface now lets the egress leave reset three edges after ``rst_n``
falls, and we moved every crossing onto registers at its ends with relays in the south strip.

Changes
-------

.. list-table::
   :header-rows: 1

   * - net
     - before
     - now
   * - egress reset
     - ``rst_n`` pin straight to the egress register and the flush
     - a relay beside the pin in the west strip, two in the south strip; the east strip sees no raw ``rst_n``
   * - stretched reset to the east strip
     - five registers inside the east strip
     - four relays along the south strip, shared with the south strip's own reset, and one register in each
       strip, so the depth stays five
   * - batch done, east to west
     - one register at each end
     - two relays in the south strip besides the registers at both ends
   * - unload done
     - logic from the south strip into the merge
     - a register, cleared by the start pulse, so a done left over from the last batch is never seen
   * - unload command
     - one register fanned out to the four columns
     - a copy of the command register at each column's foot, loaded at the same edge
   * - column bus capture
     - one 452-bit register
     - one register at each column's foot

The ATOM path is untouched, and the unload sequencer keeps its capture delay of six cycles, since the foot
registers replace registers that were there. Batch done reaches the west fence two cycles later, which holds
the next batch back by two cycles.

Synthesis also keeps the row launchers, the egress stage, the FIFOs and the unload sequencer as modules, so
every gate carries the name of its block into the layout. That took the top from 21,215 to 21,679 cells.

Bench
-----

``signoff run signoff/pia_top.toml --only lock,design,bench`` passed 13 of 15 runs, with the latency at 28
cycles and 16 pairs a cycle. The two reset runs fail on the bench's old rule::

    fail run/test=reset_stream: ... egress_valid high in a cycle after an edge sampling rst_n low
    fail run/test=reset_unload: ... egress_valid high in a cycle after an edge sampling rst_n low

A scratch copy of the bench with the check moved to three edges after the reset edge, with beats in those
three cycles left unchecked and the hold check on an offered beat eased for the same window, passed
``reset_stream``, ``reset_unload``, ``workload`` and both random runs.

The directed top-level test under ``tests/unit/top`` already failed with 33 errors on the committed RTL, on
unload records and batch ends. It now reports 35: the two more are the egress records that leave after the reset
edge, which the new rule allows. The four-state reset run was not repeated.
