Unload register after a scan shift
==================================

Finding 19 of the power review (doc/design_review.rst) had no test: the
tile's unload register is clock-gated since release 1.2, and a word that a
scan shift leaves in it must still be cleared without a reset, so that it
never reaches the column bus. The unload port's unit test
(tests/unit/unload_port, run in CI as ``unit-unload``) now covers it, on
the RTL of commit b54b766, in Verilator and in the four-state simulator.

The test resets the port, reads each row's slot with counts 1 to 4 and a
command for another row, then forces a random nonzero word into the
register for four cycles with ``scan_en`` high, releases it as ``scan_en``
falls and keeps ``rst_n`` high with no command. From the second rising edge
on, ``south_unload_data`` must equal ``north_unload_data``, which changes
every cycle, for 24 cycles; one more read follows. The RTL's own assertions
stay on.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verilator
     - four-state
   * - ``rtl/pia_unload_port.sv``
     - 180 passed, 0 failed
     - 180 passed, 0 failed
   * - copy whose register clock runs in reset, on a read and in the cycle
       after a read, but not while it holds a word
     - 152 passed, 28 failed
     - 152 passed, 28 failed
   * - copy without the clock term for a held word
     - 28 passed, 152 failed
     - 28 passed, 152 failed

On the first copy every read before the shift passes, and the test fails at
the first cycle after the shift::

    FAIL cycle 164: after scan, south_unload_data 13dd79f0bad8ffebdfdedecfbf78f, expected 12dd406020c0becb565ed20f3528f

The second copy keeps every read's word on the bus as well, from cycle 17.
In the design the term for a held word is what clears the register after
every read, not only after a shift.

The test accepts the word until the second edge after ``scan_en`` falls,
so it does not hold the port to clearing in the first cycle. No bench runs
the whole array's function after a shift without a reset, which the
interface leaves undefined.

CI (``.ci/run``) from a fresh clone of commit d3b3bff, with an empty HOME
and only the system's directories on PATH, passed 13 of 13 steps in 18.7
minutes, ``unit-unload`` among them (12 s).
