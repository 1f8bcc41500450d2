Top floorplan check on a broken DEF
===================================

To see the CI check of the top fail, we edited a copy of a placed DEF from the 79.92 um scratch view: tile
``u_tile_r1_c2`` moved 1.08 um east, ``u_tile_r2_c1`` turned to FN, and the input buffer ``input100`` dropped
into the channel between columns 0 and 1. The check gave::

    FAULT tiles: orientations ['FN', 'N'], all must be N (R0)
    FAULT tiles: u_tile_r1_c2 at (191.160, 190.080) is off the array's pitch
    FAULT tiles: u_tile_r1_c2 at (191.160, 190.080) is off the 8.64 um grid
    FAULT channels: input100 (BUFx2_ASAP7_75t_R) stands in the array at (99.14, 150.25)
    floorplan check: 4 faults

and exited with 1. On the DEF as placed it passed::

    floorplan check: passed; tiles 16, side 79.92 x 79.92 um, pitch 86.40 x 86.40 um, channels 6.48 x 6.48 um, ...

The strip rule holds registers and clock gates only, since repairs legitimately move a strip's logic a little
across its border, and it lets the reset chains' stages stand in the south strip. Taps and endcaps may stand in
the channels, as may clock buffers once the tree is built.
