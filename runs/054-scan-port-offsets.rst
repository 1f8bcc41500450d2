Chain ports of the top against the tile pins they face
======================================================

The facing-pin check (``make pin-offsets``, scripts/pin_offsets.py) now also
follows each of the top's chain ports to the tile pin it faces: a
``scan_in`` port on the die's west edge forward to the ``scan_in`` pin of a
column-0 tile, and a ``scan_out`` port on the east edge back to the
``scan_out`` pin of a column-3 tile, through the buffers and inverters that
repair put on the wire (up to 64). It measures the offset in y between the
port's shape and the tile pin in the placed array, and fails on any offset,
on a port that reaches another pin, and on fewer than the 32 ports that the
array's edges need (four chains in each of the four tiles of column 0 and of
column 3). Ports whose wire meets anything else first belong to the strips'
own chains and are only counted.

On the top of run 052 (the release 1.2 layout, commit b54b766), read from
the sign-off's ``layout/final.def`` of that run's clone:

::

    scan ports facing tiles: 32, worst offset 0.000 um; ports of the strips' own chains: 8
    pin_offsets: 4464 facing pin pairs, worst offset 0.000 um; channels 4.320 to 4.320 um between columns and 4.320 to 4.320 um between rows
    pin_offsets: PASS

The longest wire followed is that of ``scan_out[0]``, which passes 22
repair cells between ``u_tile_r0_c3`` and the port; each ``scan_in`` port
passes one or more.

The check was seen to fail once on
``build/checks/bad/pia_top_scan_port_moved.def``, the same DEF with the port
``scan_in[5]`` raised by 0.144 um (``FIXED ( 42 242028 )`` to
``( 42 242172 )``)::

    scan ports facing tiles: 32, worst offset 0.144 um; ports of the strips' own chains: 8
    failures: scan_in[5] is off by 0.144 um from u_tile_r1_c0/scan_in[1]

The other four own checks were not run again; their figures stand from run
052, and the gathered table (``scripts/own_checks.py``) reads 5 of 5 PASS
with the new figure.
