Design review
=============

The plan was reviewed before design work against the requirements, by
working concrete cases through it: ordinary operation, limits, mode changes,
budgets across boundaries and corners, and the floorplan grid. Each row
below is a fault that was shown with a failing case. The plan in
:doc:`plan` carries every fix. The last column names the bench run
(``+test=NAME`` of the top-level testbench) or flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - A lone atom that matches all four residents of a tile issues four
       pairs back to back, so its local sum closes three cycles late and
       every later column waits for it. A first count of 26 cycles became
       29 (31 with six residents), and a latency run with sparse matches
       could not see it.
     - Latency is 14 + P + N, so P + N must not exceed 14. The plan set
       N = 4 and P = 9 (27 cycles); trial synthesis then set N = 5 (28
       cycles). Row and force FIFOs in the strips are bypassed when empty.
       The bound caps ``NUM_RESIDENTS`` at 5.
     - ``latency``: lone atoms matching every slot of every tile of their
       row; the only run that prints ``latency_cycles``, held to 28 by the
       locked goal.
   * - 2
     - high
     - All records name row 0, both lanes valid every cycle, row 0
       stalled. A registered ready that checks for two free entries still
       admits the beat in the ingress register, the beat being taken and
       the beat it admits: four records past a full FIFO are lost.
     - Ready is high only while every row FIFO has room for the six records
       that can still arrive before ready falls. Row FIFOs hold eight.
     - ``onerow``: every record for one row at full ingress rate against a
       stalled egress; the scoreboard counts every record. An overflow
       assertion in the row FIFO.
   * - 3
     - high
     - One beat carries BATCH_END and the next batch's RESIDENT or ATOM.
       The second record reaches its tile before the unload and clears, or
       adds to, an accumulator of the batch being unloaded.
     - After launching a BATCH_END, the west strip launches nothing into
       any row until the south strip's unload has read every accumulator.
       Ready follows FIFO room only.
     - ``batchend``: BATCH_END in either lane followed by RESIDENT, ATOM
       and a second BATCH_END in the same and the next beat.
   * - 4
     - medium
     - After reset, a slot never loaded holds power-up data. An atom can
       match it and carry a wrong force, X reaches valid and ready in
       four-state simulation, and BATCH_END unloads garbage.
     - A valid bit per slot, cleared by reset and set by RESIDENT, gates
       the match. The unload sends only valid slots. The window resets to
       a value that matches nothing.
     - ``partial``: partly loaded tiles and their unload; the four-state
       reset simulation with traffic after reset.
   * - 5
     - medium
     - A one-cycle ``rst_n`` pulse in mid-stream. The reset pipeline
       resets neighbours in different cycles, a credit pulse in flight is
       counted after the sender's counter resets, and the sender later
       overruns the receiver's buffer or deadlocks when the counter wraps.
     - The west strip stretches any reset to at least eight cycles, so
       every tile and strip is in reset together before any leaves it.
     - ``reset_stream`` and ``reset_unload``: one-cycle and long pulses in
       mid-stream and mid-unload, then traffic that fills every buffer.
   * - 6
     - medium
     - Identical tiles forward atoms east on credits, but nothing east of
       the last column returns them. After a few atoms the last tile
       stops, the row backs up, and BATCH_END never arrives.
     - Position straps ``tile_row`` and ``tile_col`` are tied by the top.
       Tiles of column 3 forward no atoms.
     - Every run longer than a buffer depth; ``workload``.
   * - 7
     - medium
     - ``pairs_per_cycle`` taken from the first transfer to the last
       record includes about 21 cycles of fill and drain. A perfect design
       scores 15.33 over 500 cycles and fails, while one with steady
       bubbles passes over a long run.
     - The bench counts the pairs of atoms whose egress records fall in a
       steady window, with every atom matching every slot of its row. The
       limit is 15.9. The arbiter moves to the next queue entry without a
       bubble.
     - ``workload``, held by the locked goal on ``bench_pairs_per_cycle``.
   * - 8
     - medium
     - An 80 um tile is 296.3 rows, and an 88 um pitch is 1833.3 M4
       pitches. Tiles in rows and columns 1 and 2 sit 16 or 32 nm off the
       top's tracks, so every facing pin needs a jog or fails pin access,
       while an offset script still reports no mismatch.
     - The tile side is a multiple of 2.16 um and the pitch a multiple of
       8.64 um (79.92 um at 86.40 um gives 6.48 um channels).
     - The CI floorplan checks of both levels hold tile size, pitch and
       channel widths to these grids.

Budgets that were recomputed and held: about 785 ps of logic per stage at
SS after uncertainty, setup, clock-to-output and OCV; the accumulate at
about 450 ps; the unload path at about 670 ps (770 ps with the full 100 ps
of skew); about 250 pins on each west and east tile edge against 1,666 M4
tracks, and about 140 on each north and south edge against 1,666 M5
tracks. Hold between neighbour tiles at FF needs one or two hold buffers
behind each tile input pin. The top grid's IR drop needs the bump model
that :doc:`plan` states.

Second review
-------------

A second reading of the plan against the requirements, after both levels
had been routed, raised four cases. Each was run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - outcome
     - case
     - fix
     - covered by
   * - 9
     - failed, fixed
     - The sustained workload matches every slot, so a row needs an atom
       only every five cycles. With exactly two matches per tile a row
       must take one every two cycles. An atom holds its local-sum
       reservation for up to 14 cycles and a tile had four, so the array
       gave 9.85 pairs per cycle (13.71 with three matches, 5.33 instead
       of 8.00 with one).
     - Eight local-sum entries per tile. The specification states the
       rate for two matches and for one.
     - ``workload``: batches with every slot, exactly two and exactly one
       match per tile, each held to its floor; the run's figure is the
       lesser full-rate batch.
   * - 10
     - held, specified
     - A window taken as the top bits of the radius and compared by
       magnitude rejects negative deltas inside the cutoff (R = 0x0A8000,
       d = -0x0A4000 gives h = -11), and a model that copies the filter
       agrees with the RTL.
     - The filter was already asymmetric (``~L <= h <= L``). The
       specification now proves that any L from floor(R / 65536) up
       passes every pair within the cutoff.
     - ``wrap``: deltas of plus and minus 0x0A4000 and at the cutoff on
       the negative side. A model test against a plain all-pairs sum that
       uses the cutoff alone.
   * - 11
     - held, specified
     - If a row's BATCH_END counted as delivered on arrival at the east
       strip, an unload could overtake two of that row's forces still
       queued behind a stalled egress.
     - The unload starts only when BATCH_END heads all four force FIFOs.
       The specification makes BATCH_END the batch's last egress record.
     - ``batchend``: the last atoms in row 0 behind a held egress, with
       and without loaded residents; the bench fails any record of a
       batch behind its BATCH_END or RESIDENT_FORCE records.
   * - 12
     - ingress held, egress fixed
     - After a one-cycle ``rst_n`` pulse the ingress might take a record
       while the west strip is already in reset, and the egress kept
       offering records from before the reset for three cycles.
     - ``ingress_ready`` was already cleared by ``rst_n`` itself and no
       transfer happens at an edge that samples it low. The egress valid
       bits now take ``rst_n`` from the pin, so the egress offers nothing
       after such an edge.
     - ``reset_stream`` and ``reset_unload``: one-cycle pulses against a
       held egress and an offering ingress, and an access in the first
       cycle after reset.

Third review
------------

A review of the signed-off design raised four findings against the bench
and the records, and three mutants that the mutation check of the sign-off
left alive.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - outcome
     - case
     - fix
     - covered by
   * - 13
     - failed, fixed
     - The egress stage's assertions armed only after ``rst_n`` had been
       sampled low for eight edges, and the bench's power-up reset is six
       edges long, so in ten of the twelve runs they checked nothing.
     - The egress stage takes ``rst_n`` from the pin, so its checks now
       arm after any edge that samples it low. The blocks behind the
       reset stretch keep their eight-edge arming: their own reset is at
       least eight edges long, and arming them on one edge fires on
       credits from neighbours that power up before their reset arrives.
     - All twelve runs, with the checks live at every edge with ``rst_n``
       high. A merge that ignores ``space`` fires ``offer_with_space`` in
       eight runs, swapped lanes fire ``lane_zero_first`` in all twelve.
   * - 14
     - held, specified, checked
     - No run could fail an ``ingress_ready`` that rises while logic
       behind the ingress is still in reset: the bench's window was
       counted from the reset's first edge.
     - The specification gives the edge exactly: counted from the first
       edge that samples ``rst_n`` high, the first beat can be taken at
       edge 16 and no earlier.
     - Every run checks it after every reset, power-up included. A copy
       that releases the ingress from the end of the stretch fails the
       reset runs.
   * - 15
     - held, specified, checked
     - The unload's timing was not bounded, so a BATCH_END one cycle late
       passed every run (the surviving mutant of the unload sequencer's
       issued-all flag).
     - The specification gives the unload's pace with ``egress_ready``
       high: with every slot loaded, 40 beats in five runs of eight and
       BATCH_END two edges after the last RESIDENT_FORCE beat; in every
       unload BATCH_END alone in lane 0, and with ``egress_ready`` high at
       least two edges after the last RESIDENT_FORCE beat.
     - ``batchend``: batches with every slot loaded and one with a single
       slot, held to the edge; every unload with ``egress_ready`` high is
       held to the general rules. The model gives the schedule.
   * - 16
     - failed, fixed
     - The README quoted figures that no run record held (tile port skew,
       clock slew and IR drop of run 036) and a tile mutant score that no
       recorded tile run gave.
     - The README quotes only figures that a committed record or
       ``runs/signoff.csv`` holds, each with its run, and names every
       survivor of the final mutation runs.
     - The README's table of targets names the run and commit of each
       figure.

The mutants that survive:

- The pair pipeline's slot register reset in one tile (the reset write of
  ``slot[1]`` gated off). The slot registers shift with their valid bits,
  and the stage that takes the issued slot is written at every edge out of
  reset, so a value that a reset leaves travels only with its valid bit
  low. The resident bank reads the slot only with ``force_valid``. The new
  assertion ``slot_read_when_valid`` holds that in every run, and the
  four-state runs with the slot registers' reset value X, or with no reset
  at all, pass all twelve runs with no X at any output. The mutant is
  equivalent, and no test can catch it.
- The tile's stuck column-0 term of ``west_force_valid``. With the term
  stuck, a tile of column 0 fills its west force input buffer, but it never
  reads it and so never returns a credit. Every output is the same as with
  the lane held low, which the new tile bench checks cycle by cycle with a
  random lane. Only the buffer's overflow assertion sees the mutant, and
  the mutation check runs without assertions. The mutant is equivalent at
  the tile's ports.
- The unload sequencer's issued-all flag. It delays BATCH_END from two to
  three edges after a full last beat, which the ``batchend`` run now
  catches (item 15).

Power review
------------

The plan's power section for release 1.2 was reviewed in two passes
against the requirements alone, by working cases through the new clock
tree, the new clock gates, the chains without inner lockup latches and the
flavour swaps after routing. Each row is a finding that a case showed.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - outcome
     - case
     - fix
     - covered by
   * - 17
     - shown, fixed in the records
     - The column-0 force lane saves power only in the four tiles of
       column 0, but the sign-off counts all sixteen tiles at the power of
       ``u_tile_r0_c0``. Placement also prices the workload as that tile
       sees it, with an idle west force lane.
     - The plan and the records state the bias. The estimate also plays a
       column-1 tile's own ports (``make tile-stage-power
       POWER_TILE=dut.u_tile_r0_c1``), and the array is summed by column
       for both releases.
     - Run 048: the column-1 tile falls from 11.12 to 10.00 mW and the
       column-0 tile from 10.73 to 9.32 mW (estimates on the routed tiles).
   * - 18
     - shown, fixed
     - The strips were balanced against the tiles' latest register of
       release 1.1. With the new tile tree the tiles' registers come
       earlier, and the column capture registers, now behind a gate, would
       lose the early clock that hold from the row-3 tiles needed.
     - The top's tree is built again against the new tile views, and the
       capture gate takes its clock one level up the tree
       (``early_gates``), where the capture leaves took it before.
     - Run 049: flat timing's neighbour and whole-design hold at FF and
       the array's skew; the top's hold at FF.
   * - 19
     - shown, fixed
     - After a scan shift with no reset, the gated unload register kept
       the word that the shift left and drove it onto the column bus until
       the next read, while in release 1.1 it cleared at the next edge.
     - The register's clock also runs while it holds a nonzero word.
     - The unload port's unit test (tests/unit/unload_port, CI step
       ``unit-unload``) forces a word into the register while ``scan_en``
       is high and checks that the bus carries only the north word from
       the second edge after ``scan_en`` falls, with ``rst_n`` high and no
       read. It fails on a copy whose register clears only after a read
       (run 055). No bench runs the whole array's function after a shift
       without a reset.
   * - 20
     - shown, checked by runs
     - Flavour swaps judged against the slack before any swap could take a
       path that keeps 30 ps through eight cells below zero, and a slower
       driver raises its slew.
     - Each swap is timed after the one before it and undone where the
       cell's worst path falls under 10 ps. Clock cells, clock gates and
       latches keep their flavour. Slew and hold are left to the repairs
       after it and to the sign-off.
     - Run 049: slack at SS, TT and FF in both modes, and the electrical
       check.
   * - 21
     - not a fault here
     - The tile's tree aims at 60 ps of slew at SS, the limit's value.
     - The sign-off judges clock slew at TT.
     - Run 049: the tile's worst clock slew at TT is 35.5 ps against the
       60 ps limit.
   * - 22
     - shown, fixed
     - The issue register loaded an atom's coordinates and charge with
       each of its pairs, a value that only repeats (88 flops).
     - They load with the atom's first pair only. An assertion checks
       that a later pair finds the same atom at the head.
     - Every bench run (``later_pair_same_atom``).
   * - 23
     - shown, fixed
     - The plan still asked for lockup latches between the tile's clock
       branches and gave the tile's insertion as 160 ps.
     - The plan states the release 1.2 chains and insertion.
     - Read in the plan.
   * - 24
     - shown, fixed
     - The capture check, that no word arrives on a column bus at an
       untracked edge, fires after a scan shift, which leaves words in the
       unload registers.
     - The check is off while ``scan_en`` is high. A scan test ends with a
       reset.
     - Every bench run.
   * - 25
     - not a fault here
     - Without the inner lockup latches, the links between the tile's
       branches need hold padding in shift mode.
     - Hold repair times the links with ``scan_en`` free, and the sign-off
       times the shift mode at every corner.
     - Run 049: hold in the shift mode; the own scan-shift check.

Clock review
------------

The top's clock tree of release 1.3 was stated in the plan before its
scripts changed, and a reviewer who had not written it worked cases through
it against the requirements: skew at SS and FF, hold from the tiles into the
strips and back, the scan shift across the top's lockup latches, a tile's
own insertion at each corner, and the ports. The runs that cover each
finding are those of the top's clock (runs 057 and 058) and the release's
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - outcome
     - case
     - fix
     - covered by
   * - 26
     - held
     - The strips' own spread of 10 ps at SS rests on whole delay cells of
       21 to 38 ps and on a builder bound of 30 ps.
     - The pad is BUFx4f SLVT, about 12 ps at SS, counted each round from
       the delay that the round before gave; ahead of the heads and free
       heads SLVT delay cells of 23 to 57 ps go first, then BUFx2. Branches
       may stand 3 ps from their aim without cells.
     - The tree stage's report of every branch against its aim
       (``reports/top_cts.balance.txt``); flat timing's skew.
   * - 27
     - serious, held
     - The top's parts scale from SS to FF by about 0.56 and the tile's tree
       by 0.685, so the strips, aimed 15 ps early at SS, stand about 24 ps
       early at FF, and the FF skew reaches 40 to 48 ps against 45.
     - Measured, not changed: the aim stays at SS.
     - Flat timing at FF: 29.4 to 33.9 ps in run 057's attempts D and E,
       32.2 ps in release 1.3's tree (attempt V).
   * - 28
     - minor, fixed
     - The plan's tile insertion ranges were 4 to 6 ps high.
     - The plan takes them from the tile's views at the pin's slew.
     - Read in the plan.
   * - 29
     - serious, fixed
     - The placement's estimates price the feed, H-tree and trunks with M5
       wires and the strips' runs as straight, so balance set at the tree
       stage moves after routing; release 1.2's 445 east strip ends came
       from such a shift.
     - The structure nets keep to M6 and M7 at twice the width and twice
       the spacing, in corridors clear of the straps, routed first within 1%
       of the corridors' length; the strips' axes stand between the straps.
     - Run 057: the shift of each branch between estimate and extraction,
       and the attempts it led to.
   * - 30
     - minor, held
     - Which way hold is worse between the tiles and the strips depends on
       the offset at FF.
     - Hold repair at both stages; the hold classes are reported by
       direction.
     - ``reports/top_*.hold_classes.txt``; flat timing's neighbour and
       all-path hold at FF.
   * - 31
     - note
     - The trunks leave at the feed, so tiles and strips share only the
       root and the feed, and the derate on the rest costs hold.
     - None: a later branch point would make the strips follow the H-tree's
       load.
     - Flat timing's hold at FF.
   * - 32
     - minor, held
     - The plan placed the top's lockup latches on the free heads, while
       the chains put each latch on its launching flop's clock; on a free
       head the link into a latch needs padding.
     - The latches follow their launching flops' branches, as stitched
       (64 of 68 in release 1.3; four, behind east force FIFO entries of
       row 0, hang on the tap's free head); the plan says so.
     - Hold in the shift mode at every corner (sign-off); the own
       scan-shift check.
   * - 33
     - minor, held
     - The ingress records sit at the port reference, not ahead of it, so
       their 258 pins need hold cells.
     - Hold repair pads them (260 ends at the tree stage).
     - Sign-off's port skew and hold; the hold classes.
   * - 34
     - minor, held
     - The plan gave no count of hold cells against 1,637.
     - Counted in each attempt.
     - Run 057's table; the sign-off's record of cells.
   * - 35
     - serious, fixed
     - By the plan's own table the latest register came to 590 to 621 ps
       with the port's driver and the late derate, over 575.6 ps.
     - The plan's budget is the measured one.
     - Flat timing's latest arrival at SS: 557.9 ps in attempt E, 553.1 ps
       in release 1.3's tree.
   * - 36
     - minor, fixed
     - The 2 um corridors sat on the M6 straps that run along every row
       channel, and beside the M7 landing straps.
     - Corridors are 1.2 um wide and move up to 3 um to clear every strap;
       the H-tree's levels stand at the lines so found.
     - The corridors' report of the detailed route stage; the router's DRC.
   * - 37
     - minor, fixed
     - The plan had M6 along the strips and M7 across them, which is
       reversed for the west and east strips.
     - The plan names the layers by direction.
     - Read in the plan.
   * - 38
     - minor, held
     - The clock gate and the H-tree's quarters come near the 60 ps slew
       limit at TT.
     - The gates drive one cell each; the quarters are BUFx12f.
     - Sign-off's clock slew at TT.
   * - 39
     - note, fixed
     - The power of the delay cells and of the wide wires was unstated.
     - Measured: the structure's 75 cells and the 125 delay cells drew
       1.0 mW in attempt E, over the power goal. Release 1.3's tree moves the
       delay to SLVT delay cells ahead of the heads and free heads and meets
       the goal by 0.035 mW (run 057).
     - The sign-off's power by instance.
   * - 40
     - note, fixed
     - The integration notes and the flow settings described the old tree.
     - Both follow the new one.
     - Read.

Strips of release 1.3
---------------------

Two faults of release 1.3's strips were found by working cases through the
interface specification at the ports. Both are mended in the RTL, and the
top's layout was built again (runs 061 and 062).

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - outcome
     - case
     - fix
     - covered by
   * - 41
     - high, fixed
     - A reset of one to four cycles from power-up let ATOM_FORCE records
       that were never sent out on the egress, in about one power-up in
       ten for one cycle. The east strip's hold ended at the first low
       sample of its chained reset, which unreset relays can deliver from
       power-up ahead of the real one.
     - The hold lasts six edges after the last edge that samples
       ``rst_n`` low, the chained reset's depth, and then while the
       chained reset is low. An assertion holds the chained reset low at
       the edge that ends the count.
     - The directed top test's short resets from random power-up states
       (none of 2,000 failing on the mend, 36 of 2,000 on release 1.3's
       RTL); the four-state reset run.
   * - 42
     - medium, fixed
     - An atom taken one or two edges after a BATCH_END record left the
       egress took 30 or 29 cycles against 28, since the batch fence opened
       four edges after that record entered the egress register.
     - Batch done comes from the south strip once its unload has read every
       accumulator, so the fence opens before the unload's last records
       reach the egress.
     - The directed top test's latency behind an unload: atoms at k + 1 to
       k + 3, matching every slot or none, held to 28 and 14 cycles.

The new flush count adds survivor 107 to the top's draw: bit 2 of
``reset_age + 1`` inverted. From the reset's zero the mutant counts 0, 5,
2, 7, 4, 1, 6, and reaches six at the same edge as the design, so it
differs only from a power-up or shifted state without a reset, which the
interface leaves undefined.

In the power review's sign-off runs (run 049) the tile's draw left two
mutants alive. Survivor 107 is release 1.1's survivor 104, the stuck
column-0 term of ``west_force_valid``, under a new number. Survivor 26
sticks the stage-6 priming term of the new range gate at 0, so that the
stage's scaled-charge register keeps its power-up value until the first
pair inside the cutoff. In two-state simulation that value meets a zero
interpolated force and no output changes; in four-state simulation it
carries X into the force. The pipeline's unit test now starts with pairs
outside the cutoff, and its four-state run fails for this mutant and passes
on the design (commit 7985102). The sign-off's draw counts only the
design's own bench, so the mutant stays in its count.

