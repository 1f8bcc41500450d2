make signoff from a fresh clone
===============================

``make signoff`` ran once in a fresh clone of commit 3dc8041, with ``build/``
linked to an empty folder: both levels from RTL to GDS, the sign-off command
on each, then the own checks. It took 1 h 26 min on eight threads and ended
with exit status 0::

    SIGNOFF PASS pia_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pia_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 5 passed, 0 failed

Both runs compared their figures with the ones recorded in runs/signoff.csv
(runs 036 and 038) and passed ``record`` (16 of 16 items each). The figures
are the same to the last digit, for example setup and hold of 0.000252 ns
and 0.001773 ns in the tile and 0.053783 ns and 0.002062 ns in the top. An
earlier build in another fresh clone gave byte-identical tile and top DEFs,
the tile's LEF and its SS Liberty.

The own checks gave the figures of run 039: neighbour paths at +260.2 ps
setup and +12.0 ps hold, skew over the array 80.6 ps at SS, facing pins
0.000 um apart, SLVT 9.8% and 7.2%.
