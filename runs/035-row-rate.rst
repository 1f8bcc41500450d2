Row rate with two matches per tile
==================================

A row must take one atom every two cycles. The sustained workload matches
every slot, so its rows only need an atom every five cycles, and it could not
show a row that falls short of the rate. We ran the top-level bench on the
RTL of commit d9e4545 with long batches in which each atom matches exactly
one, two, three or five slots of every tile of its row, atoms offered two a
beat in every cycle over all rows (Verilator, the bench's steady window).

Probes on the tiles showed the cause. The tiles of column 0 refused atoms
with a full match queue in 872 of about 1,700 cycles, because the issue of an
atom's first pair waits for a local-sum reservation, an atom holds one for up
to 14 cycles, and a tile had four. Raising the join's FIFO alone changed
nothing, since the reservation count in the match queue kept its own depth
of four.

.. list-table::
   :header-rows: 1

   * - matches per tile
     - needed
     - four entries
     - seven entries
     - eight entries
   * - 1
     - 8.00
     - 5.33
     - 8.00
     - 8.00
   * - 2
     - 16.00
     - 9.85
     - 16.00
     - 16.00
   * - 3
     - 16.00
     - 13.71
     -
     - 16.00
   * - 5
     - 16.00
     - 16.00
     -
     - 16.00

Figures are pairs per cycle over the steady window. Six entries gave 14.78
with two matches. We took eight (commit e89e53f), one more than the least
that holds the rate, for a join that waits a cycle for the west partial. The
workload run now holds the one and two match batches to their floors
(commit 5e7a842). With four entries it fails at 9.85.
