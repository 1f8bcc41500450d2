Top channels and strips
=======================

The first top layouts ran on a scratch abstract of a 79.92 um tile at an 86.40 um pitch, with a scratch timing
view, before the tile had views of its own. Four runs settled how the channels stay empty and how each strip
keeps to its place.

Channels
--------

Hard placement blockages over the channels cover the taps and endcaps that the channel rows need, and the
placement check refused them::

    [WARNING DPL-9532] 7644 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_1015_4_Right_0.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Soft blockages passed that check, but in run 013 the repair after placement put 490 cells into the channels, and
the floorplan check failed on them::

    FAULT channels: load_slew5079 (BUFx12_ASAP7_75t_R) stands in the array at (70.79, 184.81)

The floorplan now lays hard blockages over each channel and leaves out only the sites of its taps. The gaps are
two sites wide, which no logic cell fits.

Strips
------

Without regions a few of the west strip's launcher flops went into the south strip under row 3. We then gave
each strip a region for global placement. The placer keeps all other cells out of a region, so cells of no strip
join the strip of their ports, tiles and neighbours.

In run 014 the regions matched only the registers: the flat netlist names the strips' gates ``_26583_`` and the
like, so the gates scattered over all three regions and the worst path ran across the die. Synthesis now keeps
the three strip modules and writes their cells with their paths (``u_south._04757_``).

In run 015 the east strip's reset chain sat whole at the east edge, so its first stage took the stretched reset
across the die in one cycle (-131 ps). The stages of both reset chains now join the south strip, which runs from
the west strip to the east strip, and the placer spreads them along it (run 016).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - placed TNS (ps)
   * - 013
     - soft channel blockages
     - 59.7
     - 0.0
   * - 014
     - strip regions, names on registers only
     - -4,914.2
     - -1,805,664.0
   * - 015
     - strips kept as modules
     - -130.9
     - -306.8
   * - 016
     - reset chain stages along the south strip
     - -59.6
     -

The TNS of run 016 was not kept. The RTL changed between these runs, so the slacks compare only roughly.
