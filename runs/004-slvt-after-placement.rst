SLVT only after placement
=========================

In the first placement the port buffers were ``BUFx3_ASAP7_75t_SL`` and timing-driven placement sized cells to
SLVT, 5.2% of all cells before any repair after placement::

    [INFO RSZ-0027] Inserted 356 BUFx3_ASAP7_75t_SL input buffers.
    [INFO RSZ-0028] Inserted 368 BUFx3_ASAP7_75t_SL output buffers.

The plan keeps SLVT for the swap by slack after placement, so global placement now bars the SLVT cells, and
the repair after placement may use them. The share is recorded by every stage.

.. list-table::
   :header-rows: 1

   * - run
     - SLVT after global placement
     - SLVT after detailed placement
     - placed WNS (ps)
   * - 003
     - 5.2%
     - not run
     - not run
   * - 004
     - 0%
     - 7.0%
     - -37.3

The bound of 35% SLVT is checked only by reading the share; no run came near it.
