Nakusp-PIA interface
====================

Nakusp-PIA takes streaming atoms on a 256-bit ingress, evaluates the
non-bonded pair force between each atom and the resident atoms held in
sixteen tiles, and returns the force on every streaming atom on a 256-bit
egress. Each resident keeps the opposite force in an accumulator, and the
accumulators are unloaded on the egress at the end of a batch. This document
gives what is seen at the ports of ``pia_top`` and at the registers that
software loads, in enough detail to build a model and a testbench from it.
The plan of the hardware (tiles, strips, stages and floorplan) is in
:doc:`plan`.

One clock ``clk`` at 1.0 GHz, a synchronous active-low reset ``rst_n`` and
the scan ports form the rest of the interface.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, every register on the rising edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, sampled at every rising edge
   * - ``ingress_valid``
     - in
     - 2
     - bit i qualifies record i of the beat
   * - ``ingress_data``
     - in
     - 256
     - record 0 in bits 127:0, record 1 in bits 255:128
   * - ``ingress_ready``
     - out
     - 1
     - the block takes the beat at this edge; driven by a register
   * - ``egress_valid``
     - out
     - 2
     - bit i qualifies record i of the beat; ``2'b10`` never occurs
   * - ``egress_data``
     - out
     - 256
     - record 0 in bits 127:0, record 1 in bits 255:128
   * - ``egress_ready``
     - in
     - 1
     - the receiver takes the beat at this edge
   * - ``scan_en``
     - in
     - 1
     - shift enable; held low in functional operation
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

Transfers
~~~~~~~~~

An ingress record is transferred at a rising edge that samples
``ingress_ready``, its ``ingress_valid`` bit and ``rst_n`` all high. Both
records of a beat are transferred together, and record 0 comes before
record 1 in every ordering rule below. A beat with ``ingress_valid`` of
``2'b10`` is legal. The source may change or drop an offered beat at any
time. ``ingress_ready`` does not depend on ``ingress_valid`` in the same
cycle. After the release from reset, ``ingress_ready`` is high in every cycle
in which the block holds no record.

An egress beat is transferred at a rising edge that samples
``egress_valid`` non-zero and ``egress_ready`` high. Once offered, a beat
stays unchanged until it is transferred or a reset clears it.
``egress_valid`` is ``2'b00``, ``2'b01`` or ``2'b11``.

Ingress records
---------------

Every record is 128 bits. Bits 127:124 hold the kind. Fields not named for a
kind are ignored and should be zero.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - kind
     - name
     - use
   * - 1
     - ATOM
     - a streaming atom for the residents of one row
   * - 2
     - RESIDENT
     - loads one resident slot of one tile
   * - 3
     - TABLE
     - writes one segment of the force table in every tile
   * - 4
     - CONFIG
     - writes the configuration registers of every tile
   * - 5
     - BATCH_END
     - closes the batch and starts the unload
   * - 0, 6 to 15
     - reserved
     - accepted and discarded

ATOM and RESIDENT share one layout.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - meaning
   * - 127:124
     - kind
     - 1 (ATOM) or 2 (RESIDENT)
   * - 123:122
     - row
     - tile row, 0 to 3
   * - 121:120
     - col
     - tile column, 0 to 3 (RESIDENT only)
   * - 119:117
     - slot
     - resident slot (RESIDENT only)
   * - 116:112
     - reserved
     -
   * - 111:96
     - tag
     - atom identifier
   * - 95:80
     - charge
     - signed, two's complement
   * - 79:72
     - type
     - atom type; type 0 never interacts
   * - 71:48
     - x
     - coordinate, unsigned, wraps at 2\ :sup:`24`
   * - 47:24
     - y
     - coordinate
   * - 23:0
     - z
     - coordinate

A RESIDENT whose slot is not below ``NUM_RESIDENTS`` is discarded by every
tile.

TABLE:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - meaning
   * - 127:124
     - kind
     - 3
   * - 36:32
     - segment
     - table segment, 0 to 31
   * - 31:16
     - value
     - signed segment value
   * - 15:0
     - slope
     - signed segment slope

CONFIG:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - bits
     - field
     - meaning
   * - 127:124
     - kind
     - 4
   * - 79:32
     - cutoff_sq
     - squared cutoff, unsigned, 48 bits
   * - 20:16
     - charge_shift
     - right shift of the charge-scaled delta, 0 to 31
   * - 13:8
     - table_shift
     - right shift of r\ :sup:`2` to the table index, 0 to 63
   * - 7:0
     - window
     - filter limit L, signed; reset value -1 matches nothing

BATCH_END: bits 127:124 hold 5 and bits 111:96 a batch tag, which the
egress BATCH_END record returns.

Egress records
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - bits
     - ATOM_FORCE (1)
     - RESIDENT_FORCE (2)
     - BATCH_END (5)
   * - 127:124
     - 1
     - 2
     - 5
   * - 123:122
     - row
     - row
     - 0
   * - 121:120
     - 0
     - col
     - 0
   * - 119:117
     - 0
     - slot
     - 0
   * - 116:112
     - 0
     - 0
     - 0
   * - 111:96
     - atom tag
     - resident tag
     - batch tag
   * - 95:64
     - fx
     - fx
     - 0
   * - 63:32
     - fy
     - fy
     - 0
   * - 31:0
     - fz
     - fz
     - 0

Forces are signed 32-bit values. Every ATOM gives exactly one ATOM_FORCE
record, whether or not it met any resident. Each BATCH_END gives one
RESIDENT_FORCE record for every loaded slot of every tile, then one
BATCH_END record.

Configuration and residents
---------------------------

Every tile holds ``NUM_RESIDENTS`` resident slots (5 in this design), a
table of 32 segments and the configuration registers. A slot holds the
fields of its RESIDENT record, a valid bit and a force accumulator of three
signed 32-bit words.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - register
     - reset value
     - written by
   * - slot valid bits
     - 0
     - RESIDENT (sets the bit)
   * - slot fields
     - none
     - RESIDENT
   * - slot accumulator
     - none
     - cleared by RESIDENT and by unload, decreased by each pair
   * - window
     - -1
     - CONFIG
   * - cutoff_sq, table_shift, charge_shift
     - none
     - CONFIG
   * - table segments
     - none
     - TABLE

Registers without a reset value are undefined after power-up and after a
reset. The window's reset value matches nothing, so no pair is evaluated
until a CONFIG arrives.

A RESIDENT is applied by the tile that its row and column name. It loads the
slot, sets the valid bit and clears the accumulator. TABLE and CONFIG are
applied by all sixteen tiles. Every record is applied in stream order
relative to the atoms of its row: an ATOM meets exactly the table,
configuration and residents that were transferred ahead of it. A TABLE or
CONFIG therefore affects atoms of every row behind it, and a RESIDENT
affects the atoms of its row behind it.

Pair evaluation
---------------

An ATOM named row r meets every slot of the four tiles of row r. Slot s of
a tile matches the atom when all of these hold:

- the slot's valid bit is set;
- the atom's type and the resident's type are both non-zero;
- the atom's tag differs from the resident's tag;
- the filter passes on all three axes.

The filter takes the wrapped difference ``d = (a - b) mod 2**24`` of each
coordinate (atom minus resident), read as a signed 24-bit number, and its
top eight bits ``h = d[23:16]`` as a signed 8-bit number. With the window
limit L (signed 8-bit), the axis passes when ``~L <= h <= L``, where
``~L = -L - 1``. L = -1 passes nothing and L = 127 passes everything.

The bound is one wider below than above because h is d / 2\ :sup:`16`
rounded toward minus infinity. Let R = sqrt(cutoff_sq), so that a pair
within the cutoff has \|d\| < R on every axis. Any L with
floor(R / 65536) <= L <= 127 then lets through every pair within the
cutoff: for d >= 0, h = floor(d / 65536) <= floor(R / 65536) <= L, and for
d < 0, h >= floor(-R / 65536) >= -floor(R / 65536) - 1 >= ~L. The least such
limit is L = floor(R / 65536), and ceil(R / 65536) is also safe. Example:
R = 0x0A8000 gives L = 10. A delta of +0x0A4000 has h = 10 and a delta of
-0x0A4000 (0xF5C000) has h = -11; both pass, as both pairs may lie within
the cutoff. The filter only saves pipeline slots: the cutoff compare of
step 3 alone decides which pairs contribute, so with such a limit the
forces equal the sum over every pair of the row with r2 < cutoff_sq.

A matched pair is evaluated with the arithmetic below. All values are
two's-complement integers. ``rhe(v, s)`` is v / 2\ :sup:`s` rounded to the
nearest integer, ties to even: with ``q = v >> s`` (arithmetic) and
``r = v - q * 2**s``, the result is q + 1 when r > 2\ :sup:`s-1`, or when
r = 2\ :sup:`s-1` and q is odd, and q otherwise. ``rhe(v, 0) = v``.
``wrapN(v)`` keeps the low N bits of v as a signed N-bit number.

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 34

   * - step
     - value
     - width
     - note
   * - 1
     - ``dx = wrap24(xa - xb)``, likewise dy, dz
     - signed 24
     - wrapped deltas
   * - 2
     - ``r2 = dx*dx + dy*dy + dz*dz``
     - unsigned 48
     - exact
   * - 3
     - ``in_range = r2 < cutoff_sq``
     - 1
     - cutoff compare
   * - 4
     - ``u = r2 >> table_shift``, ``seg = u[14:10]``, ``frac = u[9:0]``
     - 5, 10
     - higher bits of u are dropped
   * - 5
     - ``p = slope[seg] * frac``
     - signed 26
     - exact
   * - 6
     - ``g = value[seg] + rhe(p, 10)``
     - signed 17
     - interpolated table value
   * - 7
     - ``qq = rhe(qa * qb, 15)``
     - signed 17
     - charge product
   * - 8
     - ``m = qq * dx`` (and dy, dz)
     - signed 41
     - exact
   * - 9
     - ``h = wrap24(rhe(m, charge_shift))``
     - signed 24
     - charge-scaled delta
   * - 10
     - ``f = rhe(g * h, 9)`` if in_range, else 0
     - signed 32
     - force component

None of the steps overflows its stated width except where ``wrap24`` is
named. The configuration should choose table_shift so that
``cutoff_sq >> table_shift`` is at most 2\ :sup:`15`; otherwise the index
wraps as step 4 states. The force f (fx, fy, fz) is added to the streaming
atom's force and subtracted from the slot's accumulator, both in wrapping
32-bit arithmetic. Because every sum wraps, the results do not depend on the
order in which pairs are added.

A pair outside the cutoff, or a slot that does not match, contributes zero.
The ATOM_FORCE record of an atom carries the sum over every slot of the
four tiles of its row, which is zero for an atom that met nothing.

Batch end and unload
--------------------

BATCH_END closes a batch. The block applies these rules:

- Every record transferred ahead of a BATCH_END is finished before the
  unload starts: every ATOM ahead of it has its ATOM_FORCE record on the
  egress first, and every pair ahead of it is in the accumulators.
- No record transferred behind a BATCH_END (including record 1 of the same
  beat) changes the batch's RESIDENT_FORCE records, and none of their egress
  records leaves ahead of its BATCH_END record.
- The unload reads and clears the accumulator of every loaded slot. Slots
  stay loaded, with their valid bits set, until a RESIDENT replaces them.
- The RESIDENT_FORCE records leave in ascending order of row, then slot,
  then column. Slots that are not loaded give no record. The BATCH_END
  record follows the last of them.

The egress order is therefore: the ATOM_FORCE records of the batch, then its
RESIDENT_FORCE records, then its BATCH_END record, then the records of the
next batch. The BATCH_END record is the batch's last egress record whatever
the egress backpressure and whichever row's atoms came last: no record of
the batch, of any row, follows it.

Whatever ``egress_ready`` does, the BATCH_END record is offered alone in
lane 0 of its beat and never shares a beat with a RESIDENT_FORCE record. The
records of one row and slot leave in column order, two to a beat, and never
share a beat with another slot's. When that slot is loaded in an odd number
of columns, its last beat holds one record, in lane 0.

With ``egress_ready`` high in every cycle from the one in which the batch's
last ATOM_FORCE record is first offered (for a batch without atoms, from the
one after its BATCH_END is transferred on the ingress) to the one in which
its BATCH_END record leaves, the unload keeps this pace:

- With every slot of every tile loaded, the 80 RESIDENT_FORCE records leave
  two to a beat in 40 beats: five runs of eight beats on consecutive edges,
  with two edges without a beat after each of the first four runs. If the
  first RESIDENT_FORCE beat is transferred at edge k, the last is
  transferred at edge k + 47 and the BATCH_END record at edge k + 49.
- Whatever is loaded, the BATCH_END record is offered at least two edges
  after the beat that holds the last RESIDENT_FORCE record.

Order and shared resources
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two records of one beat for one row
     - record 0 is applied first; both are kept
   * - ATOM_FORCE records of one row
     - leave in the order of their ATOMs
   * - ATOM_FORCE records of different rows
     - order is free
   * - TABLE, CONFIG or RESIDENT behind atoms whose pairs are in flight
     - applied after those pairs finish; earlier atoms use the old contents
   * - atom behind TABLE, CONFIG or RESIDENT
     - uses the new contents
   * - any record behind BATCH_END
     - applied after the unload has read the accumulators; its records leave
       after the BATCH_END record
   * - unload against egress backpressure
     - the unload waits; nothing is lost
   * - egress backpressure
     - every record is kept; the ingress stops taking beats once the
       block's buffers are full
   * - record 1 of a beat behind record 0
     - record 0 is earlier in every rule above

Reset
-----

``rst_n`` is synchronous and resets the whole block, which has one clock
domain. A pulse of any length, one cycle included, gives a full reset.

- No ingress transfer takes place at an edge that samples ``rst_n`` low,
  even when ``ingress_ready`` was high in that cycle.
- ``ingress_ready`` is low in every cycle after an edge that samples
  ``rst_n`` low. Counting the first edge that samples ``rst_n`` high as
  edge 1, it stays low through edge 15 and is high from the cycle after
  edge 15, so the first beat can be transferred at edge 16 and at no
  earlier edge. By then every tile and strip has left reset.
- ``egress_valid`` is low in every cycle after an edge that samples
  ``rst_n`` low, and stays low until records of the traffic after the reset
  arrive. A beat offered in a cycle in which ``rst_n`` is low is a complete
  record from before the reset: it may be transferred at that edge, and the
  network may keep or drop it. No beat from before the reset is offered
  once ``rst_n`` has been sampled low.
- Records inside the block when the reset arrives are lost, including an
  unload in progress.
- Reset clears the slot valid bits and sets the window to -1. Table,
  cutoff_sq, the shifts, slot fields and accumulators are undefined after
  it.
- After reset the first beat is taken at the first edge at which
  ``ingress_ready`` is high.

Inside the block, any reset is stretched to at least eight cycles and
carried along each row of tiles, so that every tile and strip is in reset
together before any of them leaves it.

Latency and throughput
----------------------

Latency is counted from the edge that transfers an ATOM on the ingress to
the edge that transfers its ATOM_FORCE record on the egress. It is at most
28 cycles when the atom waits for nothing but its own pairs: no row buffer
ahead of it holds a record, no tile is busy with another atom and
``egress_ready`` is high. At the ports these conditions hold for an atom
alone in its beat when every earlier ATOM_FORCE and BATCH_END record has left
the egress, no other record for its row (TABLE, CONFIG and BATCH_END are for
every row) was transferred in the 32 edges before it or was held behind a
BATCH_END whose record left the egress in those edges, no ATOM for another
row is transferred in the 15 edges after it, and ``egress_ready`` stays high
until its record leaves. The bound holds for an atom that matches
every slot of every tile of its row. An atom that matches no slot of its row
takes at most 14 cycles under the same conditions, because it never enters a
tile's pair pipeline.

Each row takes one record every two cycles. Each tile evaluates one pair
per cycle. When atoms meet more residents than that, the row slows down and
the ingress stops taking beats once the row's buffer is full. In a long
batch in which every atom matches every slot of its row, the array
evaluates 16 pairs per cycle, less only the fill and drain at the batch's
ends.

With atoms offered two a beat in every cycle and spread evenly over the
rows, in an order that repeats every four beats and gives each row two of
their eight places, a row takes one atom every two cycles when each atom
matches at most two slots of each tile. In a long batch in which each atom
matches exactly two slots of every tile of its row, the array again
evaluates 16 pairs per cycle, and 8 with exactly one.

Scan
----

Every register is on one of 20 scan chains. With ``scan_en`` high, each
rising edge shifts the chains by one place from ``scan_in[k]`` toward
``scan_out[k]``. Chains 0 to 15 run through the tiles, chain 4r + k through
chain k of every tile of row r from west to east. Chains 16 to 19 hold the
registers of the three strips. ``scan_en`` is low in functional operation,
and the state after a shift is undefined for function.
