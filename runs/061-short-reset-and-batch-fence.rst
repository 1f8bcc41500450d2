Short reset from power-up and the batch fence
=============================================

Two faults of the top's strips, found against the interface specification
(Reset, and Latency and throughput), were mended in the RTL of commit
7dfbb03, with an assertion added in 8fc654a. The tile's RTL is unchanged.

Short reset
-----------

A reset of one to four cycles from power-up could let ATOM_FORCE records
that nobody sent out on the egress. The east strip held its merge after a
reset at the pin only until the first edge that sampled its chained reset
low. That reset reaches the east strip through the reset stretch, four
relays in the south strip and the east strip's own register, none of which
has a reset, so after power-up (or a scan shift) they could deliver a low
value ahead of the real stretched reset. The hold then ended at edge 5, a
power-up high behind it let the merge run, and the column-3 tiles, still on
their power-up state, had pushed records into the force FIFOs.

The chained reset reaches the east strip's register six edges after an edge
that samples ``rst_n`` low, whatever the registers on the way hold. The
merge is now held for six edges after the last such edge (a count,
``reset_age``, cleared by the pin) and then for as long as the chained
reset is low. A count of consecutive low samples was tried first; it
never ended in the four-state reset run (``four-state-reset`` in CI), since
an unknown sample leaves the count unknown, and it was dropped. The
assertion ``chain_depth`` in the east strip holds the chained reset low at
the edge that ends the count; with a fifth relay in a scratch copy it
failed at the directed test's first reset.

Batch fence
-----------

An atom taken one or two edges after a BATCH_END record had left the
egress took 30 or 29 cycles (15 or 14 if it matched nothing), against 28
and 14. The row launchers' fence opened on batch done, which the east strip
raised when the BATCH_END record entered the egress register and which then
passed three more registers, so the fence opened three edges after that
record left. Batch done now starts in the south strip, as a pulse at the
first edge after the unload sequencer finishes, when the capture registers
hold the last command's words and every accumulator has been read. It runs
west through the same two relays and the west strip's register, so the
fence opens at the fourth edge after the sequencer finishes, which is
before the unload's last records reach the egress. The east strip's batch
done register is gone. Records behind the BATCH_END reach the tiles
earlier than before, and their ATOM_FORCE records wait in the force FIFOs
behind the batch-end marks, so they still leave after the BATCH_END record.

Tests
-----

The directed top test (``tests/unit/top``, CI step ``unit-top``) has a
second bench, ``pia_top_case_tb.sv``, whose cases ``make_cases.py`` writes
from the reference model at run time. Built with random initial values,
it holds ``rst_n`` low for the first one to four edges of a power-up and
fails if ``egress_valid`` rises before a record is owed, then checks every
record of a short workload against the model. The latency run loads every
slot, ends batches of eight atoms, and offers one atom alone in lane 0 so
that it is taken at edge k + 1, k + 2 or k + 3, where k is the edge at
which the BATCH_END record leaves; every egress record is checked against
the model as well.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3 RTL (fa2dc28)
     - mended RTL (8fc654a)
   * - one-cycle reset, 200 power-ups
     - 17 failed
     - 0 failed
   * - two-cycle reset, 400 power-ups
     - 12 failed
     - 0 failed
   * - three-cycle reset, 400 power-ups
     - 5 failed
     - 0 failed
   * - four-cycle reset, 1000 power-ups
     - 2 failed
     - 0 failed
   * - atom matching every slot, taken at k + 1, k + 2, k + 3 (at most 28)
     - 30, 29, 28 cycles
     - 28, 28, 28 cycles
   * - atom matching nothing, taken at k + 1, k + 2, k + 3 (at most 14)
     - 15, 14, 13 cycles
     - 13, 13, 13 cycles

In every failing power-up, one to three invented ATOM_FORCE beats left at
edges 5 to 8, before any atom had been taken. The step takes about 1.5
minutes on four threads. On the mend, pulses of 5 to 24 cycles (200
power-ups each) and the main testbench's twelve cases also passed; those
runs are not in CI. The four-state reset run and the sign-off's bench and
coverage passed on the mend.

What the tests leave out:

- The four-cycle row rests on two failing seeds of 1000 on the release
  RTL, so it catches that length only weakly.
- No RTL run covers a short reset after a scan shift: in the RTL the
  chains are not stitched, and a shift with ``rst_n`` high fills the relays
  with ones. The mend does not depend on the relays' contents.
- The latency runs take the atom at k + 1 to k + 3 with ``egress_ready``
  high. An atom taken at k, atoms waiting behind the BATCH_END and
  backpressure during the unload are not timed there; the main bench's
  ``batchend`` and ``stalls`` cases check their records and order.
