Nakusp-PIA implementation plan
==============================

Nakusp-PIA is the non-bonded pair-interaction array of the molecular-dynamics
node chip. Streaming atoms enter on the west edge, meet the resident atoms
held in sixteen tiles, and leave on the east edge with the force that the
residents exert on them. We harden it in ASAP7 at 1.0 GHz as two levels:
``pia_tile``, placed sixteen times as ``u_tile_r{R}_c{C}``, and ``pia_top``,
which holds the 4 x 4 array of tiles and three strips of its own logic. The
ports and the arithmetic are in :doc:`interface`.

The method follows the pair-force hardware of *On the Feasibility of FPGA
Acceleration of Molecular Dynamics Simulations* (Technical Report v0.1),
section "PP Interaction Pipelines": particle filters that find the pairs on
the fly, first-order interpolation of a piecewise table, and fixed-point
force accumulation.

Data flow
---------

- The west strip registers the ingress, sorts records into one FIFO per row
  (TABLE, CONFIG and BATCH_END into all four), and launches at most one
  record every two cycles into each row. A row FIFO is bypassed when it is
  empty.
- A row is four tiles joined by two east-bound lanes with registered
  credits. The atom lane carries the 128-bit ingress record. The force lane
  carries the atom's tag and partial force and runs behind the atom lane by
  the pair pipeline's depth.
- In each tile the atom at the head of the input buffer meets the
  ``NUM_RESIDENTS`` match units in one cycle. A matched atom enters the
  four-entry match queue. The arbiter issues one pair a cycle, lowest slot
  first, and moves to the next entry without a bubble.
- The pair pipeline computes the force vector in nine stages. In one more
  cycle the force is subtracted from the resident's accumulator and added to
  the atom's local sum.
- Every atom, matched or not, takes a place in the tile's in-order result
  list and is forwarded east. The join adds the local sum to the partial
  force from the west and sends the total east on the force lane. Tiles of
  column 0 start from zero, and tiles of column 3 forward no atoms.
- The east strip queues each row's force lane and merges up to two records
  a cycle into the egress.
- Each row launcher in the west strip closes its batch fence behind a
  launched BATCH_END and opens it on batch done. When all four rows have
  delivered the BATCH_END on their force lanes, the south strip unloads the
  accumulators over one column bus per tile column.
- The south strip raises batch done as a one-cycle pulse at the first edge
  after its unload sequencer finishes, that is once the capture registers
  hold the last command's column words, so every accumulator of the batch
  has been read and cleared. The pulse runs west through two relays in the
  south strip (``batch_done_middle`` in the south-east corner,
  ``batch_done_west`` in the south-west corner) and one register in the
  west strip (``batch_done_held``). The fence opens at the fourth edge
  after the sequencer finishes, and the launchers launch again from the
  next edge.
- The records behind a BATCH_END therefore reach the tiles while the
  unload's last records and the BATCH_END record are still draining to the
  egress. Their ATOM_FORCE records queue in the east strip's force FIFOs
  behind the batch-end marks and leave after the BATCH_END record. With
  ``egress_ready`` high, the next batch's first ATOM_FORCE record can leave
  at the edge after the BATCH_END record.

Stage map
---------

The latency bound of 28 cycles (:doc:`interface`) sets the depth of
everything between the ports.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - segment
     - cycles
   * - west strip: ingress register, row launch register
     - 2
   * - first tile: input buffer, match, queue and issue
     - 3
   * - pair pipeline, P stages
     - 9
   * - accumulate and local sum
     - 1
   * - join and force-lane output
     - 1
   * - the atom's own further pairs in its busiest tile, N - 1
     - 4
   * - three further tiles, 2 each
     - 6
   * - east strip: force FIFO landing, egress register
     - 2
   * - total, 14 + P + N
     - 28

With P = 9 the bound allows ``NUM_RESIDENTS`` up to 5. The plan started from
N = 4 (27 cycles). The first synthesis of the tile gave 22,542 cells with
N = 4 and 23,127 with N = 5, both short of the planned 26,000, so we set
N = 5, the nearest within the latency bound (run 011).

The pair pipeline's stages, after the issue register, are:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - stage
     - name
     - work (steps of the arithmetic in :doc:`interface`)
   * - 1
     - delta
     - wrapped deltas dx, dy, dz (step 1)
   * - 2
     - square partials
     - 12 x 12 partial products of each square; qa * qb
   * - 3
     - r2
     - sum of the nine partials into r2 (step 2); qq = rhe(qa * qb, 15) (step 7)
   * - 4
     - cutoff and index
     - in_range, u, seg, frac (steps 3, 4); qq * d as two 17 x 12 partials
       for each axis
   * - 5
     - table read
     - value and slope of seg; m from its two partials (step 8) and
       h = wrap24(rhe(m, charge_shift)) (step 9)
   * - 6
     - interpolation product
     - p = slope * frac (step 5)
   * - 7
     - interpolation sum
     - g = value + rhe(p, 10) (step 6), forced to zero outside the cutoff,
       which gives f = 0 in stage 9
   * - 8
     - force partials
     - g * h split into two 17 x 12 products for each axis
   * - 9
     - force vector
     - f = rhe(g * h, 9) (step 10)

The accumulate stage follows: ``acc[slot] -= f`` behind an N:1 select, and
the atom's running local sum. The issue register carries the atom's
coordinates and charge from the queue head, the selected resident's
coordinates and charge, the slot number and the first-pair and last-pair
flags.

Tile
----

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 10 48

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - clock
   * - ``rst_n``
     - in
     - 1
     - west
     - reset pipeline input, active low
   * - ``rst_n_east``
     - out
     - 1
     - east
     - reset pipeline output
   * - ``tile_row``, ``tile_col``
     - in
     - 2, 2
     - west
     - position straps, tied by the top
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - east
     - chain outputs
   * - ``west_atom_valid``, ``west_atom_data``
     - in
     - 1, 128
     - west
     - atom lane from the west
   * - ``west_atom_credit``
     - out
     - 1
     - west
     - credit pulse to the west sender
   * - ``west_force_valid``, ``west_force_data``
     - in
     - 1, 113
     - west
     - force lane from the west
   * - ``west_force_credit``
     - out
     - 1
     - west
     - credit pulse to the west sender
   * - ``east_atom_valid``, ``east_atom_data``
     - out
     - 1, 128
     - east
     - atom lane to the east
   * - ``east_atom_credit``
     - in
     - 1
     - east
     - credit pulse from the east receiver
   * - ``east_force_valid``, ``east_force_data``
     - out
     - 1, 113
     - east
     - force lane to the east
   * - ``east_force_credit``
     - in
     - 1
     - east
     - credit pulse from the east receiver
   * - ``north_unload_data``
     - in
     - 113
     - north
     - column bus from the tiles above
   * - ``south_unload_data``
     - out
     - 113
     - south
     - column bus toward the south strip
   * - ``south_unload_cmd``
     - in
     - 9
     - south
     - unload command from the south
   * - ``north_unload_cmd``
     - out
     - 9
     - north
     - unload command to the tiles above

Every tile pin is registered inside the tile, except the column bus, which
crosses the tile as a feedthrough.

Lanes and credits
~~~~~~~~~~~~~~~~~

A force-lane record is ``{batch_end, tag[15:0], fx, fy, fz}`` (113 bits,
batch_end in bit 112). The atom lane carries the ingress record unchanged.

Each lane's receiver holds a four-entry input buffer, written straight from
the pins. The sender holds a credit counter that starts at 4, falls by one
for each record sent and rises by one for each credit pulse. The receiver
returns a one-cycle pulse from a register for every entry it frees. Credit
counters reset to 4 and buffers reset to empty. Because the whole array
leaves reset within a few cycles and the reset is stretched to eight, no
credit pulse is in flight when a counter leaves reset.

The unload command is ``{valid, row[1:0], slot[2:0], count[2:0]}``. The
south strip issues it with count 4 into the tile of row 3. Each tile
registers it with count decreased by one and passes the register north. The
tile whose ``tile_row`` equals the command's row waits out the count it
received, then loads its unload register from the slot (valid bit, tag and
accumulator) and clears the accumulator. The unload register is zero in
every other cycle. The column bus leaving a tile southward is the OR of the
bus from the north and the unload register. So the addressed tile always
drives the bus in the fifth cycle after issue, and the south strip
captures it at the sixth edge.

The column bus word is ``{slot_valid, tag[15:0], fx, fy, fz}``; the tiles of
row 0 see zero on their north input.

A tile of column 0 (``tile_col`` = 0) has no sender on its force lane from
the west, and it ignores ``west_force_valid`` and ``west_force_data``
whatever they carry. It never pulses ``west_force_credit``,
and every output of the tile, in every cycle, is what it would be with
these two pins held low. Each record it sends on ``east_force_*`` carries
the atom's tag and batch-end flag with the tile's local sum alone. The top
ties these pins low, but the tile does not rely on it.

Match, queue and result list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The input buffer's head is an ATOM, a BATCH_END or a load record (TABLE,
  CONFIG, RESIDENT).
- An ATOM leaves the head when the result list has room, the match queue
  has room if it matched, and the east lane has a credit (column 3 needs
  none). It is written into the result list as ``{kind, tag, matched}``,
  into the queue with its match mask if it matched, and into the east atom
  lane register.
- A BATCH_END leaves the head under the same conditions, without the
  queue.
- A load record waits at the head until the match queue, the issue register,
  the nine pipeline stages and the accumulate stage hold no pair. It is then
  applied and forwarded east.
- The result list holds 16 entries. The local-sum FIFO holds 8 finished
  sums, and the arbiter issues an atom's first pair only when an entry is
  free for it. An atom holds its entry from its first pair's issue until
  the join takes its sum: issue, nine stages, accumulate, and the wait for
  the west partial, up to 14 cycles. At one atom every two cycles that is
  seven entries; the eighth is margin. With four, a row whose atoms match
  two slots of each tile took one atom every 3.2 cycles.
- The join takes the head of the result list when its local sum is ready
  (for a matched atom), the west partial is present (columns 1 to 3) and the
  east force lane has a credit. It sends ``tag`` and the sum of the two, or a
  batch-end record for a BATCH_END.

Clock gates
~~~~~~~~~~~

Every clock gate is an instance of ``pia_clock_gate``, a wrapper around the
kit's ICG cell with its test enable on ``scan_en``. Gated groups are the
table segments, the resident slots, the accumulators, the buffer and queue
entries, and the pipeline stages, each enabled by its write or valid bit.

Top
---

- West strip: ingress register, four row FIFOs of eight entries with bypass,
  row launchers with credit counters toward the tiles of column 0, the
  BATCH_END fence and the reset stretch. ``ingress_ready`` is high only while
  every row FIFO has at least six free entries and the block is out of
  reset.
- East strip: four force FIFOs of four entries, each returning credits to
  its row's column-3 tile, and the egress merge, which takes up to two
  records a cycle from different rows in round-robin order. Records from
  the unload FIFO go out in their FIFO order, then the BATCH_END record.
- South strip: the unload sequencer, which issues one command to all four
  columns every two cycles while the unload FIFO has room, the four column
  capture registers and the unload FIFO.
- The reset is stretched in the west strip and carried along each row
  through the register in every tile; the east and south strips take it
  through a chain of equal depth. The egress valid bits and the east
  strip's merge hold take ``rst_n`` from the pin, so the egress offers
  nothing after an edge that samples it low. The chain's registers have no
  reset, so the hold lasts six edges after the last edge that samples
  ``rst_n`` low, the chain's depth to the east strip, and then while the
  chained reset is low.
- A row's BATCH_END counts as delivered only when it stands at the head of
  that row's force FIFO in the east strip, so every force record of the row
  ahead of it has already entered the egress register. The unload starts
  when the heads of all four FIFOs are BATCH_END records.

Floorplan
---------

Sizes are derived from the measured cells and the ASAP7 grids. Rows are
0.27 um high and sites 0.054 um wide. The track pitches are 0.036 um (M1 to
M3), 0.048 um (M4, M5), 0.064 um (M6, M7) and 0.080 um (M8, M9). Their
least common multiple with the row height is 8.64 um, and a tile side that
is a multiple of 2.16 um (eight rows and forty sites) keeps rows and sites
aligned inside the tile.

Tile:

- The first synthesis with five slots gives 3,816 um\ :sup:`2` of cells, and
  4,267 um\ :sup:`2` once every flop is swapped for its scan twin. At 58%
  that needs a core of 7,356 um\ :sup:`2`, or 85.8 um square. With 1.08 um
  margins the die side rounds to 88.56 um (41 x 2.16 um), and the measured
  utilization after the swap is 57.2% (run 012).
- With eight local-sum entries the tile has 4,004.5 um\ :sup:`2` of cells
  from synthesis and 4,483.3 um\ :sup:`2` after the swap. The same rule then
  gives a core of 88.56 um and a die side of 90.72 um (42 x 2.16 um), at
  57.2% after the swap (run 036).
- Data flows west to east. Lane pins are on M4, each west input at the same
  height as the east output that faces it, so a tile's east pin meets its
  neighbour's west pin in one straight wire. ``clk``, ``scan_en`` and the
  straps sit near the middle of the west edge, in a gap that no east pin
  uses.
- The column bus and the unload command are on M5 over the east half of the
  north and south edges, above the accumulators; each north pin is at the
  same x as the south pin it faces.
- The tile routes on M1 to M6. Its grid has M1 rails and M5 and M6 straps,
  and the M6 straps are the supply pins on which the top lands.

Top:

- The tile pitch is the least multiple of 8.64 um that leaves a channel:
  95.04 um for the 90.72 um tile, so channels are 4.32 um wide, under the
  10 um limit (6.48 um with the first tile of 88.56 um). All tiles sit in
  one orientation.
- Channels hold routing, clock buffers and, at their north ends, the ties
  and buffers that drive the row-0 tiles' column bus inputs to zero, next
  to those pins. From the strips these wires ran up to 190 um and broke the
  tiles' slew limit. Over the tiles the top routes
  only on M7, which runs north to south, so nets that cross the array from
  west to east travel through the south strip, where they can be buffered and
  registered.
- The west strip holds the ingress register and a row FIFO level with each
  row; the east strip holds the force FIFOs level with their rows and the
  egress stage next to the egress pins; the south strip holds each column's
  command and capture registers at the column's foot and the unload FIFO at
  its east end. Each strip is 15.12 um wide. The array spans
  3 x 95.04 + 90.72 = 375.84 um each way. Across, the die holds a 2.16 um
  core margin, the west strip, the array, the east strip and another
  2.16 um margin, 2 x 2.16 + 2 x 15.12 + 375.84 = 410.40 um. Up, it holds
  the margin, the south strip, the array and a 4.32 um margin north of the
  array for the ties of the row-0 column-bus inputs,
  2.16 + 15.12 + 375.84 + 4.32 = 397.44 um. The die is 410.40 x 397.44 um,
  163,109 um\ :sup:`2`, the outline of the top's recorded figures (run 038). The strips' logic is kept in boxes by
  block, in data-flow order, so that no hop between relays leaves its strip.
- The top's grid is an M8 and M9 mesh that lands on the tiles' M6 straps
  through M7. Each rail is fed at the node chip's bumps, taken as 16 um pads
  on a 43.2 um grid, with feed points on the M9 straps under each pad.
- IR drop is shared: 1.0% inside a tile and 2.0% in the top grid.

Size
----

The plan started from a tile of 26,000 cells and a top of 14,000, tiles
excluded, about 430,000 for the array. In release 1.2 synthesis gives 24,091
for the tile and 21,310 for the top, so the array has 406,766 cells from
synthesis. Layout adds buffering to both levels, and the routed array holds
16 x 27,164 + 28,095 = 462,719 placed cells (run 049). Release 1.1 held
16 x 27,212 + 28,021 = 463,413 (tile of run 042, top of run 046).

The top's excess over its plan is logic. Its 9,914 flops are fixed by the
buffers that the specification needs, and each FIFO entry is read through
a multiplexer as wide as the entry:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - unit
     - cells
     - flops
     - content
   * - row FIFOs, four rows
     - 4,168
     - 4,136
     - eight entries of 128 bits and their counts
   * - row launchers, four rows
     - 6,299
     - 532
     - read multiplexers of the row FIFOs, launch registers, credits
   * - ingress registers and west strip control
     - 585
     - 273
     - two 128-bit records, ready, reset stretch
   * - force FIFOs, four rows
     - 3,114
     - 1,836
     - four entries of 113 bits each, read multiplexers
   * - egress stage and east strip merge
     - 1,890
     - 527
     - egress and skid registers, two-record merge
   * - unload FIFO
     - 3,258
     - 1,835
     - four entries of four column words
   * - column capture registers
     - 476
     - 476
     - one word at each column's foot
   * - unload sequencer
     - 144
     - 52
     - command, capture tracking
   * - south strip control, relays and ties
     - 1,502
     - 247
     - output register, reset and batch-done relays, ties
   * - total
     - 21,436
     - 9,914
     -

The row launchers' read multiplexers (6,299 cells) and the FIFO depths
chosen for the row rate and the unload account for the excess. Synthesis
counts no buffer: scan flops, port buffers, clock gates and the clock tree
come later.

In the routed top (run 046) the 28,021 cells are 20,555 kept from synthesis,
1,386 rebuilt by timing repair, 1,637 hold cells (all HB4, the kit's slowest
delay cell; run 045 has the cause and the trials), 2,838 buffers and resized
drivers of timing and electrical repair, 897 clock tree cells, 529 port
buffers, 119 cells of the scan stitch (enable tree, port buffers, 60 lockup
latches between clock branches and four at the chain ends) and 60 ties and
their drivers. The tile's 27,212 cells (run 042) are 22,383 kept from
synthesis, 1,722 rebuilt by timing repair, 603 hold buffers, 1,172 repair
buffers, 721 port buffers, 421 clock tree cells and 190 cells of the scan
stitch (178 lockup latches between clock branches, four at the chain ends
and the port buffers). So 6,080 of the top's 28,021 cells, and 3,107 of the
tile's 27,212, are buffering and clocking rather than logic.

In release 1.2 (run 049) the tile's 27,164 cells are 20,721 kept from
synthesis, 3,460 rebuilt by timing repair, 785 hold buffers, 1,259 repair
buffers, 696 port buffers, 231 clock tree cells and 12 cells of the scan
stitch (the four latches at the chain ends and the port buffers). The 178
latches between branches gave way to about 180 more hold buffers. The top's
28,095 cells are 21,452 kept from synthesis, 310 rebuilt by timing repair,
2,014 hold cells, 2,964 repair buffers, 643 clock tree cells, 529 port
buffers, 123 cells of the scan stitch and 60 ties and their drivers.

Power
-----

Release 1.1 spends 10.52 mW in one tile and 176.9 mW in the top with its
sixteen tiles, at TT on the bench's ``workload`` run at 1.0 GHz. The
sign-off counts every tile at the power of ``u_tile_r0_c0``, the tile of
row 0 and column 0, whose ports the workload drives. ``scripts/power_breakdown.py``
sorts the sign-off's power table by class, by unit and by level (runs 047
and 048). Leakage is a class of its own, and the other classes count
internal and switching power.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - class
     - tile mW
     - tile share
     - top alone mW
     - array mW
   * - clock tree
     - 1.96
     - 18.6%
     - 1.89
     - 33.2
   * - clock gates
     - 0.19
     - 1.8%
     - 0.03
     - 3.1
   * - flops
     - 3.91
     - 37.1%
     - 3.10
     - 65.6
   * - scan lockup latches
     - 0.04
     - 0.4%
     - 0.01
     - 0.7
   * - hold cells
     - 0.05
     - 0.5%
     - 0.10
     - 0.9
   * - combinational logic
     - 4.29
     - 40.7%
     - 3.32
     - 71.9
   * - leakage
     - 0.09
     - 0.8%
     - 0.05
     - 1.5
   * - total
     - 10.52
     - 100%
     - 8.50
     - 176.9

By unit, the pair pipeline takes 6.02 mW of the tile (57%): 2.29 mW in its
1,391 flops, 3.18 mW in its arithmetic and 0.56 mW in its clock branches. A
flop whose clock runs in every cycle draws about 1.26 uW at TT even when its
data stands still, and its share of the leaf buffers comes on top, so the
registers that load in every cycle without need are the first thing to
stop. The targets of release 1.2 are 9.47 mW for the tile and 159.2 mW for
the array, 10% below release 1.1, with every other limit kept.

Clock tree
~~~~~~~~~~

The tile's tree had 395 leaf buffers, 386 of them SLVT BUFx12f, each
driving about 17 pins under a skew bound of 20 ps. Every gate's branch
already stands below its gate, so a stopped group stops its buffers. The
leaves now drive up to 64 pins each at a slew aim of 60 ps at SS, with
SLVT BUFx12f and BUFx16f. The sign-off judges clock slew at TT, where the
worst is 35.5 ps against the 60 ps limit (run 049). The tree falls to 231
cells, its wires from 17,400 um to 14,600 um and its insertion from 173 to
189 ps to 166 to 178 ps at SS by the tree builder's estimate, the skew bound
unchanged. At the clock tree stage, with the workload's activity, this
saved about 0.35 mW, and the signed-off tree draws 1.40 mW against 1.96. Weaker LVT leaves of 32 to 48 pins needed 600 to 700
cells, 40 ps more insertion and more power, so they were dropped (run 048).

The top's tree is designed in `Top clock tree`_.

Registers
~~~~~~~~~

Every stage register of the pipeline is read by the next stage, and every
stage is clocked only when its valid bit is set (74% of the workload's
cycles), so the pipeline keeps its registers. Three groups loaded in every
cycle for nothing:

- The tile's unload register loads zero in every cycle but the one after a
  read (113 flops, 0.17 mW with their leaf). Its clock now runs only in
  reset, in the cycle that loads a word and while it holds a nonzero word,
  so a word that a scan shift leaves in it is cleared in the next cycle as
  before.
- A tile of column 0 ignores its west force lane, but the lane buffer's open
  entry loaded the pins in every cycle (113 flops, 0.21 mW). Its entries are
  no longer clocked in column 0. This saves power only in the four tiles of
  column 0, while the sign-off counts all sixteen tiles at the measured
  tile's figure, so the array's real saving is a quarter of what the
  sign-off adds up for it.
- The south strip's four column capture registers (476 flops, 0.84 mW with
  their tree) loaded the column buses in every cycle, though a bus carries a
  word only at the edge that the unload sequencer tracks. They are now
  clocked at that edge alone, and an assertion checks that no word arrives
  at another edge. Their gate takes its clock one level up the top's tree,
  where their leaves took it in release 1.1 for hold from the row-3 tiles.

The issue register loads the atom's coordinates for each of its pairs,
though they change only with the atom (88 flops, about 0.05 mW). That is
left as it is: its enable would only repeat a value.

Each tile chain joined the flops of one clock branch after another with a
lockup latch between branches, 178 latches clocked with their branches
(0.04 mW in the latches, and their clock pins on the leaf nets). The
tile's tree is balanced across its branches, so the tile keeps only the
four latches at the chain ends and hold repair pads the 178 links between
branches. The strips keep their latches, since their branches are clocked
at different depths on purpose.

Logic and flavours
~~~~~~~~~~~~~~~~~~

Placement and the repairs in the placement, clock tree and global route
stages price the workload's power, played at the tile's ports, against
area and time. At the clock tree stage this took 0.27 mW, most of it in
the logic and in fewer SLVT cells (11% to 5%). After routing, a flop or a
logic cell whose paths all keep at least 20 ps of setup at SS takes the next
slower flavour of the same footprint (an RVT flop's clock pin draws about 7%
less than an LVT one's), unless that leaves them under 10 ps, so a swap may
cost a path up to 10 ps. Then, on every path under 12 ps of setup at SS,
cells take the next faster flavour from the path's end back, as long as
hold through each keeps its margin. None of these swaps needs new wires,
and clock tree cells and clock gates keep their flavour
(flow/tile/settings.tcl, ``eco_power_setup``, ``eco_power_setup_loss`` and
``eco_setup_target``).


Result
~~~~~~

The signed-off layouts of release 1.2 (run 049) spend 9.10 mW in the tile
and 153.3 mW in the top with its tiles, 13.5% and 13.3% less than release
1.1:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - tile mW, 1.1
     - tile mW, 1.2
     - top alone mW, 1.1
     - top alone mW, 1.2
   * - clock tree
     - 1.96
     - 1.40
     - 1.89
     - 1.65
   * - clock gates
     - 0.19
     - 0.22
     - 0.03
     - 0.04
   * - flops
     - 3.91
     - 3.42
     - 3.10
     - 2.52
   * - lockup latches
     - 0.04
     - 0.00
     - 0.01
     - 0.01
   * - hold cells
     - 0.05
     - 0.05
     - 0.10
     - 0.11
   * - combinational logic
     - 4.29
     - 3.97
     - 3.32
     - 3.30
   * - leakage
     - 0.09
     - 0.05
     - 0.05
     - 0.04
   * - total
     - 10.52
     - 9.10
     - 8.50
     - 7.68

The flops' own power fell by 0.14 mW in the unload register, 0.12 mW in
the column-0 force buffer, 0.05 mW in the issue register's atom fields and
0.10 mW on the scaled-charge path, and the threshold swaps took 940 of the
pipeline's 1,391 flops to RVT. A column-1 tile, whose force buffer works,
estimates 9.98 mW against 11.12 mW in release 1.1 (run 048).

Clock, reset and test
---------------------

- One clock ``clk`` and one tree per level. The tile's tree is built with a
  bounded skew from strong buffers, each leaf driving up to 64 pins, which
  keeps its insertion near 170 ps at SS. The top's tree is designed from the
  data flow and placed by script down to the strips' local trees
  (`Top clock tree`_). Skew across every register of the array is held by
  our own flat-timing script.
- Hold repair uses the kit's slowest delay cell, HB4, and no other buffer,
  before setup repair and after it, so that one or two cells serve a path
  where three or four small ones stood (runs 045 and 046).
- ``rst_n`` is registered in the west strip, stretched to at least eight
  cycles and carried along each row through one register in every tile. The
  east and south strips take it through a chain of equal depth. The egress
  valid bits take ``rst_n`` from the pin within the cycle. The net runs
  down the west strip, along the south strip and up the east strip,
  buffered in the strips, so the pin sits on the west edge level with the
  egress band rather than with the ingress. At the tree stage this moved
  the path from +0.4 ps to +42.9 ps at SS.
- Every flop is swapped for ASAP7's SDFH after the floorplan and stitched by
  location after global placement: four chains a tile, from ``scan_in`` on
  the west edge to ``scan_out`` on the east edge, each ending in a lockup
  latch, and four chains in the strips. A chain takes the flops of one
  clock branch (one gate's, or the free branch) after another, in the order
  of its walk. In the strips a lockup latch on the launching flop's clock
  stands between branches, so that no link joins two branches of different
  insertion delay (runs 041 and 042). The tile's branches are balanced by
  its tree, so its chains keep only the latches at their ends, and hold
  repair, which times the links with ``scan_en`` free, pads the links
  between branches (run 048).
- Tile ports are timed against the mean clock arrival at the tile's
  registers. A tile-to-tile link keeps about 150 ps inside each tile (800 ps
  of input and output delay), the column bus keeps 120 ps for its
  feedthrough, and input paths get 10 ps of extra hold margin for the skew
  between neighbours. The plan asked for 25 ps, but each picosecond of it
  costs about 2.5 ps of setup at SS on the lane inputs (run 027); flat
  timing across both levels judges what is left.
- The tile signs off its inputs at a minimum input delay of 0 ps against its
  own mean clock arrival, and keeps 2.3 ps of hold at FF there (run 043).
  In flat timing the smallest hold margin of any neighbour path is 35.6 ps
  (the force lane from ``u_tile_r3_c1`` to ``u_tile_r3_c2``, run 046; the
  atom credit from ``u_tile_r0_c2`` to ``u_tile_r0_c1`` in run 044), and the
  worst hold of any path in the flat design is +6.5 ps, inside a tile. The
  budget is safe because a real neighbour launches from a register: its
  clock-to-output and output path stand where the budget assumes 0 ps, and
  flat timing, which counts the skew between the two tiles' clocks, still
  leaves those 35.6 ps.

Top clock tree
~~~~~~~~~~~~~~

The top has one clock tree from one root. Every cell above the strips' own
local trees is placed by the flow's script at a point derived from the
floorplan, and the wires above those trees are routed in corridors that the
flow lays down, so the tree does not move with the router's choices
elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - level
     - where
     - cell
     - drives
   * - root
     - beside the clock port on the west edge
     - BUFx12f (RVT)
     - the feed, 78 um along the middle row channel
   * - feed
     - middle row channel, halfway to the H-tree's root
     - BUFx12f (RVT)
     - the tiles' delay cells and the three trunks' first cells
   * - tile delay
     - middle row channel, west of the H-tree's root
     - HB2xp67 (SLVT)
     - the H-tree's root
   * - H-tree root
     - middle row channel, halfway between the drivers of columns 0 and 3
     - BUFx12f (RVT)
     - two crossings, 95 um west and east
   * - H-tree crossing
     - middle row channel, halfway between the drivers of columns 0 and 1, 2 and 3
     - BUFx12f (RVT)
     - two quarters, 95 um north and south
   * - H-tree quarter
     - row channels under rows 0 and 2
     - BUFx12f (RVT)
     - four drivers, 47.5 um east or west and 47.5 um north or south
   * - tile driver
     - column channel beside each tile's clock pin
     - BUFx4f (RVT)
     - the tile's ``clk`` pin, 2 um away
   * - trunk
     - west: beside the west crossing; east: beside the H-tree root and at
       x = 279 um; south: at the crossing of the middle row and column
       channels and under row 2
     - BUFx12f (RVT)
     - the next trunk cell, 52 to 122 um away, or the strip's head
   * - strip head
     - the strip's middle
     - BUFx12f (RVT)
     - two branch cells, 95 um along the strip
   * - strip branch
     - level with the row channels under rows 0 and 2 (west, east), or the
       column channels west of columns 1 and 3 (south)
     - BUFx12f (RVT)
     - two taps, 47.5 um along the strip
   * - strip tap
     - level with the middle of each row (west, east) or column (south)
     - BUFx6f (RVT)
     - a local tree to the tap's gates and to its free head
   * - gate, free head
     - beside its registers; the free head beside the tap
     - ICG, BUFx4f (SLVT)
     - a local tree to the gate's registers, or to the registers that no
       gate clocks
   * - local trees
     - built by the tree builder below each tap, gate and free head
     - BUFx4f, BUFx6f, BUFx8, BUFx12f, BUFx16f (SLVT)
     - leaves of up to 64 pins
   * - lift cells
     - ahead of a strip's head or a free head
     - HB4xp67, HB2xp67, HB1xp67, then BUFx2 (SLVT)
     - the next lift cell, or the head or free head
   * - pads
     - behind a gate or free head
     - BUFx4f (SLVT)
     - the next pad, or the local tree

Every way from the H-tree's root to a tile's clock pin runs 95 + 95 + 47.5
+ 47.5 um through four cells, and every way from a strip's head to a tap
runs 95 + 47.5 um through three. The runs along the row channels and the
south strip are on M6, which is horizontal, and the runs across them and
along the west and east strips on M7, which is vertical. These nets have
twice the spacing of those layers (and twice the width on the H-tree and
trunks), and the routers route them first, within 5% of their length. Before
detailed routing the flow replaces the global router's guides for them by
corridors 1.2 um wide, each moved up to 3 um off its cells' line to clear
the supply straps: the M6 pair along every row channel, the M7 landing
pairs every 8.64 um and the strips' own straps. The H-tree's levels stand at
the lines so found, plus or minus the pitch, and each cell puts the pin
where its run starts or ends on its point, so the runs up and down from a
level are as long as each other. The strips' axes stand halfway between two
pairs of straps (x = 9.07 and 397.87 um, y = 10.97 um). Every clock cell
stands where the plan puts it, and the legalizer moves logic cells aside.
The local trees keep to M4 to M7.

Each gated group takes its clock at the same level: the ingress records,
the row FIFO entries and launch registers, the force FIFO entries, the
egress and skid registers, the column capture registers, the unload FIFO
entries and its output registers each hang on the local tree of the tap
nearest them, and the registers that no gate clocks on the tap's free head.
The top's lockup latches follow the branch of the flop that launches into
them, as the chains are stitched. No group is taken up the tree any more.
After the local trees are built, the flow measures with the placement's
wire estimates at SS the mean clock arrival at the tiles' registers, which
is each tile pin's arrival plus the mean of the shortest and longest way
inside the tile from its slow timing view at the pin's slew. That is the
aim. Each strip's registers are brought to 15 ps ahead of it in three
steps. Lift cells ahead of the strip's head lift every branch until the
latest stands 3 ps past its aim: delay cells of 57, 35 and 23 ps at SS,
each taken while a whole one is lacking, the slowest first, and then BUFx2
while it brings the branch nearer. The registers that no gate clocks take
their clock at its full rate, and stand some 35 to 115 ps ahead of the
gated ones, whose gate is slower than a buffer; what they lack is made up
the same way ahead of each free head. Last, pads behind each gate or free
head bring the branches that still stand more than 3 ps early to within
3 ps of the aim, counted in four rounds by the delay that the pads of the
round before gave. The delay cells give two to five times a pad's delay
for a fifth of its power, and scale from SS to FF as the pads do, which the
RVT buffers tried first did not: they left about 300 more hold cells on the paths
from the strips into the tiles. The 15 ps
favour hold from the tiles into the strips, where the tiles' boundary
registers sit early in the tile's own spread, over hold from the strips
into the tiles, which has the strips' output paths to spare.

The budget at SS and FF, from the root's input, was planned at the left and
is measured at the right, on release 1.3's routed top in flat timing with
the flow's own extraction (run 057, attempt V: arrival at each point, the
earliest to the latest):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - part
     - planned SS, ps
     - planned FF, ps
     - measured SS, ps
     - measured FF, ps
   * - root and feed, to the feed cell's output
     - 90
     - 50
     - 80.7
     - 43.9
   * - tile delay and H-tree, to the tiles' pins
     - 310 more, spread 3
     - 170 more, spread 2
     - 377.4 to 384.1 (spread 6.7)
     - 212.4 to 216.8 (spread 4.4)
   * - inside a tile, to its registers
     - 140 to 165 more
     - 95 to 115 more
     - 516.6 to 542.8, mean 531.5
     - 306.7 to 323.7, mean 315.7
   * - trunks, heads, branches and taps, to the taps' outputs
     - 230 to 270 more
     - 130 to 150 more
     - west 384.0 to 391.5, east 399.7 to 412.0, south 347.3 to 362.8
     - west 213.9 to 217.7, east 232.8 to 240.2, south 203.0 to 212.1
   * - local trees, gates and delay cells, to the strips' registers
     - 180 to 230 more, the aim less 15 within 10 and 6
     - 100 to 130 more
     - west 528.2 to 550.4, east 524.3 to 553.1, south 499.0 to 541.5
     - west 300.3 to 316.9, east 307.5 to 327.8, south 295.6 to 326.1
   * - spread of every register of the array
     - at most 50 (limit 60)
     - at most 35 (limit 45)
     - 54.1 (499.0 to 553.1)
     - 32.2 (295.6 to 327.8)

The tree stage balances on the placement's estimates, which put the strips'
registers 15 ps ahead of the tiles' mean of 532.5 ps; extracted, the west,
east and south strips' means stand at 541.4, 537.5 and 529.3 ps against the
tiles' 531.5 ps, so the routed strips come 12 to 24 ps later than the
estimates had them, and the array's spread is the strips' own (22 to 43 ps
each) and the south strip's earliest registers. The top's lockup latches
and other own cells stand at 513.4 to 551.8 ps.

The top of the mended strips (run 062) was built by the same flow from a
netlist that synthesis mapped afresh. There the estimates misjudge the west
strip by some 40 ps, so its registers stand at 535.1 to 567.7 ps at SS, and
the array's spread is 65.8 ps at SS (501.9 to 567.7 ps) and 35.0 ps at FF,
over the spread planned at SS. Balancing on estimates that follow the
extraction rules brought the west strip 15 ps ahead of the tiles, as
aimed, but not the east and south strips, and cost hold cells or power
(run 062).

The latest register must stay no later than release 1.2's 575.6 ps at SS,
and the ports' registers within 35 ps of the mean arrival. The ingress
records are port registers at the aim less 15 ps, so they need hold cells
on the ingress pins, which the release 1.2 tree spared by taking their
gates up two levels at the cost of the array's skew.
