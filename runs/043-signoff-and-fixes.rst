Sign-off of the rebuilt levels and the fixes it asked for
========================================================

The tile of run 042 (layout of commit 121d1bd) went through the whole
sign-off with ``--record``: SIGNOFF PASS, 27 checks, with the figures
written to runs/signoff.csv. Excerpt of its report::

    setup/func/SS   +0.00257 ns   west_force_data[18] to u_force_input...entry[18]/D
    hold/func/FF    +0.002272 ns  west_force_valid to u_force_input.u_buffer.count[0]/D
    hold/shift/FF   +0.002261 ns
    setup/func/TT   +0.053504 ns   hold/func/TT +0.007501 ns
    setup/func/FF   +0.065858 ns   hold/func/SS +0.014731 ns
    port_skew/func/SS/clk  0.0053 ns (at most 0.05)
    slew/func/TT           36.8 ps (at most 60)
    drop/VDD 0.309 %, drop/VSS 0.321 % (at most 1)
    mutants: all 30 of 30, control 19 of 20; survivor 104 (column-0 term)
    lines 277 of 277, branches 89 of 89
    total 10.52 mW on test=workload, mode func, corner TT

The top on that tile did not pass at once. Each failure was fixed in the
flow and checked with the sign-off's ``--only`` runs on a copy of the build
before the next whole run.

.. list-table::
   :header-rows: 1

   * - layout
     - check that failed
     - cause and fix
   * - commit fa82ad1 with column 1's ties on runs of two pins
     - electrical: slew at 32 row-0 column bus inputs of ``u_tile_r0_c1``,
       0.370 ns against 0.314 ns at SS
     - the zeros came from buffers in the strips over wires of 150 to
       190 um; the ties and their buffers moved to the north ends of the
       channels, next to the pins (commit d9d3685)
   * - commit d9d3685
     - clocks: port skew at SS 89.6 ps against 50 ps, at the 256 ingress
       records
     - their gates took the clock four levels up the tree; two levels
       (commit aec8e69)
   * - commit aec8e69
     - electrical: slew 0.336 ns against 0.320 ns at SS on two pins behind
       a delay cell from hold repair
     - slews mended once more after hold repair at the global route, with
       a 10% margin (commit 92c1eab)

   * - commit 92c1eab
     - own flat timing: skew over every register of the array 174.3 ps at
       SS against 100 ps (sign-off passed slack, electrical and clocks)
     - every register group clocked earlier or later to spare hold cells
       widens the spread; no delay cells ahead of the tile branch and the
       force FIFO gates one level up rather than four took it to 63.9 ps at
       SS and 40.1 ps at FF, for 4,695 hold cells instead of 3,837

On the final layout the sign-off's slack, electrical and clocks checks
passed (setup at SS +48.4 ps, hold at FF +7.3 ps), and the own flat timing
gave a worst neighbour setup of +285.8 ps and hold of +35.6 ps. An ``--only``
run of the checks that give the recorded figures (size, placement, routing,
power, slack, exceptions, bench) wrote the top's row of runs/signoff.csv,
which the release run compares with. The whole top runs on the first two
layouts were stopped once the failing check was known, before their DRC had
ended. A first clean run with ``--release --record`` stopped at once: the
sign-off command compares a release with the record and refuses to write
it in the same run. The whole sign-off of both levels from a fresh clone,
with ``--release``, is run 044.
