Nakusp-PIA integration notes
============================

The block
---------

``pia_top`` is the non-bonded pair-interaction array of the molecular-dynamics
node chip, which takes streaming atoms on a 256-bit west ingress, meets them
with the resident atoms held in a 4 x 4 array of ``pia_tile`` copies, and
returns each atom's force on a 256-bit east egress, followed at the end of each
batch by the residents' own forces. It is a hardened ASAP7 block of 410.4 x
397.44 um (the abstract's size) on one 1.0 GHz clock, and the node chip places
it eight times around its network.

Views
-----

``make handoff`` builds the views of both levels from the checkout and gathers
them in ``build/handoff/``. The build is keyed by content, so views that are
already built from the same sources are reused. The top's views need the
tile's, and the target builds them in that order.

.. list-table::
   :header-rows: 1
   :widths: 16 27 15 27 15

   * - view
     - ``pia_tile`` file
     - target
     - ``pia_top`` file
     - target
   * - layout
     - ``pia_tile.gds``
     - ``tile-gds``
     - ``pia_top.gds``, tiles merged
     - ``top-gds``
   * - abstract
     - ``pia_tile.lef``
     - ``tile-abstract``
     - ``pia_top.lef``
     - ``top-views``
   * - netlist
     - ``pia_tile.v``
     - ``tile-abstract``
     - ``pia_top.v``
     - ``top-views``
   * - Liberty
     - ``pia_tile_SS.lib``, ``_TT``, ``_FF``
     - ``tile-views``
     - ``pia_top_SS.lib``, ``_TT``, ``_FF``
     - ``top-views``
   * - SPEF
     - ``pia_tile_SS.spef``, ``_TT``, ``_FF``
     - ``tile-views``
     - ``pia_top_SS.spef``, ``_TT``, ``_FF``
     - ``top-views``
   * - constraints
     - ``pia_tile_func.sdc``, ``pia_tile_shift.sdc``
     - ``tile-sdc``
     - ``pia_top_func.sdc``, ``pia_top_shift.sdc``
     - ``top-sdc``
   * - manifest
     - ``MANIFEST.csv``, both levels
     - ``handoff``
     -
     -

The manifest lists every file with its size and SHA-256, the commit it was
built from (``dirty`` when tracked files differ from it), and for each level the
verdict of the sign-off run that read the same routed DEF and GDS, with the
report's checksum and time. A level that no such report judged is listed as
``not judged``, and its views should not leave the team in that state.

The project's constraints source the sign-off command's own Tcl procedures for
the port budgets, so we hand off plain SDC instead: one file per mode, written
by a timing session on the routed database with the mode set and read back in
a fresh session on the hand-off netlist, Liberty and LEF alone. Every port
delay in them names one register near the mean clock arrival as its
``-reference_pin``, the clock is propagated, and ``scan_en`` is held by case
analysis (0 in ``func``, 1 in ``shift``). The Liberty views were written
without input drivers, but the SDCs keep the sign-off's driver on every input.

Pins by interface
-----------------

Every signal pin is a 0.084 x 0.024 um shape on M4 at the west or east edge.
Offsets are the pin centres' distance from the south-west corner along the
edge, read from ``pia_top.lef``.

.. list-table::
   :header-rows: 1
   :widths: 13 27 7 7 22 24

   * - interface
     - pins
     - edge
     - layer
     - offset (um)
     - budget, ``func`` (``shift``)
   * - ingress
     - ``ingress_valid[1:0]``, ``ingress_data[255:0]`` in, ``ingress_ready``
       out
     - west
     - M4
     - 145.212 to 265.020 (``ingress_valid`` 207.516 to 207.612,
       ``ingress_ready`` 207.324)
     - 400 ps in and out (3,000 ps)
   * - egress
     - ``egress_valid[1:0]``, ``egress_data[255:0]`` out, ``egress_ready``
       in
     - east
     - M4
     - 59.100 to 123.612 (``egress_valid`` 100.860 to 100.956,
       ``egress_ready`` 101.052)
     - 500 ps in and out (3,000 ps)
   * - clock
     - ``clk``
     - west
     - M4
     - 197.772
     - period 1,000 ps (10,000 ps)
   * - reset
     - ``rst_n``
     - west
     - M4
     - 110.172
     - 400 ps (3,000 ps)
   * - scan enable
     - ``scan_en``
     - west
     - M4
     - 199.692
     - 400 ps and four cycles (see Scan), held constant in both modes
   * - tile chains
     - ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - west, east
     - M4
     - 30.300 to 380.460 on each edge, level with the tile pins they face
     - 400 ps in, hold only out (3,000 ps)
   * - strip chains
     - ``scan_in[19:16]`` in, ``scan_out[19:16]`` out
     - west, east
     - M4
     - 388.860 to 392.988 in, 388.860 to 389.148 out
     - 400 ps in, hold only out (3,000 ps)

A budget is the port delay against the clock's mean arrival at the block's own
registers, not against the ``clk`` pin. An input may arrive up to its budget
after that edge, and an output leaves the network its budget ahead of the next
edge. Every minimum delay is 0 ps. Outside shift mode ``scan_out`` has no
setup budget, because the chains carry nothing then and each ends in a lockup
latch.

The budgets assume these loads and drivers:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - input driver
     - ``BUFx4_ASAP7_75t_R`` on every input, ``clk`` included. The Liberty
       views leave it out, since the node chip times its own drivers.
   * - output load
     - 5 fF on every output, 10 fF on ``egress_valid`` and ``egress_data``
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - derates
     - 0.95 early and 1.05 late, on cells and nets

Clock
-----

The top's clock tree is its own (the implementation plan, "Top clock tree"): a root
beside the ``clk`` pin, a feed to the middle of the array, an H-tree along
the channels to a driver beside each tile's pin, and trunks from the feed
to the middles of the three strips, whose registers are balanced against
the tiles' registers with the tiles' insertion included. Because the port
budgets count from the registers' mean arrival, the insertion delay below
is what the node chip's tree must lead the ``clk`` pin by.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - insertion delay, ``clk`` pin to the registers (mean)
     - 506.5 ps
     - 373.4 ps
     - 298.8 ps
   * - spread over every register of the array, earliest to latest
     - 503.8 to 566.0 ps (62.2 ps)
     -
     - 297.5 to 334.2 ps (36.7 ps)
   * - ``clk`` pin load (timing views)
     - 2.47 fF
     - 2.64 fF
     - 2.90 fF

The insertion delay is the sign-off's mean clock arrival at the registers
(063), the reference from which every port budget counts, and the spread
that over all registers of the array in flat timing (063; the flat check
runs SS and FF only). The port registers keep within 9.1 ps of the
mean at SS (the sign-off allows 50 ps). Release 1.3 gave 497.7, 365.7 and
291.9 ps of insertion and 55.2 and 34.4 ps of spread, release 1.2 497, 366
and 292 ps and 94.6 and 68.4 ps.

Reset
-----

``rst_n`` is synchronous and active low, and a single rising edge that samples
it low gives a full reset, so the minimum low time is one cycle. Inside, the
block stretches any reset to at least eight cycles and carries it along each
row of tiles, so that every tile and strip is in reset together.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - at and after an edge that samples ``rst_n`` low
     - from the first edge that samples ``rst_n`` high
   * - ingress
     - No beat is transferred at that edge, even with ``ingress_ready`` high
       in that cycle. ``ingress_ready`` is low in every cycle after it.
     - Counting the first edge that samples ``rst_n`` high as edge 1,
       ``ingress_ready`` stays low through edge 15 and is high from the
       cycle after it, so the first beat can be taken at edge 16 and no
       earlier.
   * - egress
     - ``egress_valid`` is low in every cycle after it. A beat offered in the
       cycle in which ``rst_n`` is low is a complete record from before the
       reset and may be transferred at that edge.
     - ``egress_valid`` stays low until records of the traffic after the
       reset arrive.

Records inside the block when the reset arrives are lost, an unload in
progress included. The network must therefore discard its state for them:
atoms already taken get no ATOM_FORCE record, and the open batch gets no
RESIDENT_FORCE or BATCH_END record. A beat that it offered at an edge that
sampled ``rst_n`` low was not taken and must not be counted. The egress beat
transferred at the first edge that samples ``rst_n`` low is a complete record
from before the reset, which the network may keep or drop.

Reset clears the slot valid bits and sets the window to -1, so no pair is
evaluated until a CONFIG arrives. The table, cutoff, shifts and slot contents
are undefined after a reset, so the network sends TABLE, CONFIG and RESIDENT
records again before the first atom.

Scan
----

Every register is on one of 20 chains. With ``scan_en`` high each rising edge
shifts every chain by one place from ``scan_in[k]`` toward ``scan_out[k]``.
Shifting is signed off at a 10,000 ps clock period, with 3,000 ps budgets on
every port.

.. list-table::
   :header-rows: 1
   :widths: 11 33 33 23

   * - chains
     - path
     - ports
     - length
   * - 0 to 15
     - chain 4r + k runs through chain k of each tile of row r, west to east,
       with a lockup latch at the end of each tile's part
     - ``scan_in`` on the west edge level with the column-0 tile pin,
       ``scan_out`` on the east edge level with the column-3 tile pin
     - 6,572 flops each, four tiles of 1,643 (run 052)
   * - 16 to 19
     - the registers of the three strips, from the north end of the west
       strip round to the north end of the east strip, with a lockup latch
       before ``scan_out``
     - near the north corners of the west and east edges
     - 2,452, 2,512, 2,430 and 2,520 flops (run 052)

The lockup latches (``DLLx1_ASAP7_75t_R``) are open while ``clk`` is low, so
each chain's last bit changes after the falling edge and the next element gets
half a cycle of hold. ``scan_out`` therefore changes in the second half of
the cycle. Inside the strips, chains also pass through a lockup latch
wherever they go from one clock branch to another (64 in the strips); these
latches add no place to the chain. The tiles' chains have no such latches
since release 1.2: the tile's tree is balanced across its branches, and hold
repair pads the links between them.

Sign-off holds ``scan_en`` constant in both modes, so only the flow's
constraints time its switching. They give the path from the ``scan_en`` pin,
with its 400 ps input budget, four cycles of the 1,000 ps clock for setup and
keep hold at the launching edge. A change that follows a rising edge within
400 ps thus reaches every register before the fourth rising edge after it,
and never races the edge it follows. The tester or the network must change
``scan_en`` at least 4 ns (four cycles at 1.0 GHz) before the first edge that
shifts or captures with the new value. The edges in between may see either
value at different registers, so nothing that they shift or capture counts.

Power
-----

The top's grid is an M8 and M9 mesh that lands on the tiles' M6 straps through
M7. The IR figures assume the node chip's bumps as below, with sign-off feeding
each rail at every M9 strap under each of its pads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - M8 and M9 mesh
     - straps 1.6 um wide at a 5.4 um pitch, VDD and VSS 1.1 um apart,
       first strap 1.08 um in
   * - M7 landing
     - straps 0.544 um wide at an 8.64 um pitch, 0.32 um apart, first at
       2.16 um, over the whole die
   * - strips and channels
     - M1 and M2 rails on every row, M5 and M6 straps at a 5.4 um pitch
   * - bumps
     - 16 um pads, each rail on a 43.2 um square grid of its own, the VDD and
       VSS grids half a pitch apart in both directions
   * - IR budget
     - 3% of the rail: 1.0% inside a tile, 2.0% in the top grid

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - static IR drop, top grid
     - 0.58% VDD and 0.69% VSS
     - 063
   * - static IR drop, tile
     - 0.39% VDD, 0.37% VSS
     - 063
   * - power, ``pia_top`` with its sixteen tiles
     - 164.93 mW, 713.06 nJ over the workload's 4,323.5 ns
     - 063
   * - power, ``pia_top`` alone
     - 7.63 mW
     - 063
   * - power, one ``pia_tile``
     - 9.83 mW, 42.50 nJ
     - 063

Power is the sign-off's figure at TT in functional mode at 1.0 GHz, on the
final netlist with extracted parasitics. The activity is that of the bench's
``workload`` run, which sustains 16 pairs per cycle. The tile's figure is
that of ``u_tile_r0_c2``, the heaviest tile by our estimate of each with its
own activity (run 056), and the top counts each of its sixteen tiles at that
figure. Both power figures stand in runs/signoff.csv. A tile of column 0
does not clock its west force buffer, which the other columns use, so it
draws less: 9.28 to 9.56 mW by our estimate on release 1.2's layout.

Hand-off figures
----------------

Facing pins between neighbouring tiles:

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 14 18

   * - interface
     - pins, sender to receiver
     - links
     - pairs
     - worst offset
   * - atom lane
     - ``east_atom_valid``, ``east_atom_data[127:0]`` to ``west_atom_*``
     - 12
     - 1,548
     - 0.000 um
   * - atom credit
     - ``east_atom_credit`` and ``west_atom_credit``
     - 12
     - 12
     - 0.000 um
   * - force lane
     - ``east_force_valid``, ``east_force_data[112:0]`` to ``west_force_*``
     - 12
     - 1,368
     - 0.000 um
   * - force credit
     - ``east_force_credit`` and ``west_force_credit``
     - 12
     - 12
     - 0.000 um
   * - reset relay
     - ``rst_n_east`` to ``rst_n``
     - 12
     - 12
     - 0.000 um
   * - scan
     - ``scan_out[3:0]`` to ``scan_in[3:0]``
     - 12
     - 48
     - 0.000 um
   * - column bus
     - ``south_unload_data[112:0]`` to ``north_unload_data``
     - 12
     - 1,356
     - 0.000 um
   * - unload command
     - ``south_unload_cmd[8:0]`` and ``north_unload_cmd``
     - 12
     - 108
     - 0.000 um
   * - all tile pairs
     -
     - 24
     - 4,464
     - 0.000 um (run 052)
   * - top scan ports to the tiles
     - ``scan_in[15:0]`` to column 0, column 3 to ``scan_out[15:0]``
     - 32
     - 32
     - 0.000 um (run 054)

Run 052 measured the 4,464 pairs and found the worst of all of them at
0.000 um. The split by interface is counted from the tile's ports.

Run 054 followed each of the top's chain ports through the repeaters on its
wire to the tile pin it faces, and found all 32 level with their pins. The
pin script places each port so; the strips' own four chains end on ports
that face no tile.

Channels, all between tiles of one orientation at a 95.04 um pitch:

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - channels
     - where
     - count
     - width
   * - between columns
     - c0/c1, c1/c2 and c2/c3 in each row
     - 12
     - 4.32 um (run 052)
   * - between rows
     - r0/r1, r1/r2 and r2/r3 in each column
     - 12
     - 4.32 um (run 052)

Run 052 found the narrowest and widest channel of each kind equal, against a
limit of 10 um.

Neighbour paths, from flat timing across both levels (setup at SS, hold at FF),
the worst of the twelve links of each class:

.. list-table::
   :header-rows: 1
   :widths: 42 12 16 16 14

   * - link class
     - direction
     - setup
     - hold
     - run
   * - atom lane
     - east
     - +655.7 ps
     - +45.1 ps
     - 052
   * - force lane
     - east
     - +638.4 ps
     - +40.7 ps
     - 052
   * - reset relay
     - east
     - +668.1 ps
     - +57.2 ps
     - 052
   * - atom credit
     - west
     - +655.5 ps
     - +46.9 ps
     - 052
   * - force credit
     - west
     - +665.2 ps
     - +57.4 ps
     - 052
   * - column bus
     - south
     - +299.0 ps
     - +52.8 ps
     - 052
   * - unload command
     - north
     - +656.0 ps
     - +47.2 ps
     - 052
   * - paths between the strips and the tiles, and all others of the top
     -
     - +74.7 ps
     - +9.0 ps
     - 052

The flat-timing check has no class for the links between the strips and the
tiles; the top's sign-off times them on the tile's Liberty, and its worst
slack over every path of the top stands in the last row.

What the sign-off of these views does not cover
-----------------------------------------------

- DRC reads a sample of windows: 36 of the tile's 100 and
  336 of 1680 of the top's (run 052). Markers of rules that stock blocks
  break too are counted and not judged (391776 in the top, run 052).
- LVS traces metal to pins and extracts no devices, since the kit has no LVS
  deck. The top's LVS does not look inside the tiles, which the tile's own run
  checks (run 052).
- No antenna check runs, since the kit has no antenna rules (not applicable
  at either level in run 052).
- Sign-off times the top on the tile's Liberty. Flat timing across both
  levels, the tile's Liberty against its layout and the agreement of the two
  levels' budgets are judged only by our own flat-timing check (run 052).
- The hand-off SDCs are not what sign-off read. It read the project's
  constraints, which pick the reference register in each corner's session,
  while the written files fix one register chosen over SS and FF. We check that
  they read back cleanly on the hand-off views, not that they time the same.
- Mutants survive in the tile's draw: a stuck column-0 term of the west force
  valid, which changes no output of a column-0 tile, and a stuck priming term
  of the pipeline's new range gate, which only four-state simulation sees and
  the pipeline's unit test catches; and, in the top's draw, the reset of one
  tile's slot register, whose value never travels with a valid bit
  (the design review).
- The top's 2,168 hold cells (run 052) are over the aim of 2,000. Most of
  them pad the paths from the tiles into the east strip's force FIFO
  entries and the south strip's capture registers, found at global route
  (run 053).
- The sign-off counts every tile at the power of the measured column-0 tile.
  A column-1 tile draws about 9.98 mW by our estimate (run 048).
- CI synthesizes the top but does not place it. The top's layout is checked
  only by ``make ci-top`` and ``make signoff`` outside CI.
