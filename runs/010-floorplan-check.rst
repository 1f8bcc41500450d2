Floorplan check on a moved pin
==============================

To see the CI check fail, we moved ``east_atom_data[5]`` two M4 tracks (96 nm) north in the stitched DEF and ran
``make tile-floorplan-check``::

    check_floorplan: die side 86.40 um
    check_floorplan: utilization 0.605 (4292 of 7096 um2)
    check_floorplan: scan chains {'0': 1491, '1': 1492, '2': 1492, '3': 1492}
    check_floorplan: FAIL facing pins west_atom_data[5] and east_atom_data[5] are not at the same y
    make: *** [Makefile:108: tile-floorplan-check] Error 1

With the DEF restored the same target passed. The moved pin stayed on the track grid, so only the facing rule
caught it.

A first version of the check lost the chains on the placed DEF, where repair had put buffers between a flop's QN
and the next SI. The check now follows chains through buffers and inverters.
