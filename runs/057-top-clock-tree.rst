Top clock tree: designed, routed in corridors, balanced by script
==================================================================

Release 1.2's top left its strips to the tree builder's own 17-level tree
and its H-tree's wires to the router. This run builds the tree that the
implementation plan states ("Top clock tree"): a root at the clock port, a
feed, the H-tree to the tiles, trunks from the feed to heads in the middle
of each strip, two branches and four taps along each strip, and local trees
below the taps. It records why release 1.2 repaired 445 hold ends into the
east strip at global route, the attempts that led to the flow of release
1.3, and what limited each. Every attempt ran the top from its placement
(``7_detail_place``) through detailed routing, on four threads, with the
tile of release 1.2, and was judged by the own flat-timing check on the
flow's own extraction (``pia_top_SS.spef`` and ``pia_top_FF.spef``).

The east strip's 445 ends
-------------------------

The release 1.2 layout (run 052) read at its tree stage, with the
placement's wire estimates, and at its global route, with the router's
wires, gives these clock arrivals:

.. list-table::
   :header-rows: 1

   * - pin
     - tree stage, SS / FF
     - global route, SS / FF
   * - driver of ``u_tile_r0_c3``'s clock pin
     - 427.4 / 209.0 ps
     - 407.5 / 205.4 ps
   * - force FIFO entry of row 1
     - 558.0 / 287.0 ps
     - 566.1 / 296.4 ps
   * - force FIFO entry of row 3
     - 558.7 / 288.0 ps
     - 605.6 / 315.2 ps

The H-tree's long nets, estimated with the clock's M5 wires, routed faster
on M6 and M7, while the strips' tree, estimated the same way, routed slower:
its upper nets ran up to 150 um through the egress band, the most crowded
part of the east strip. So between the tree stage and global route the
capture clock of the tiles' force lanes moved 13 to 31 ps later against the
launch clock at FF, and every bit of the four lanes fell under 0 ps of
hold: 445 ends. The tree stage had balanced, and repaired hold, on figures
that the routed layout did not keep. In release 1.1 the builder's mixed
buffers gave a tree of more and shorter nets, whose estimates held better.

The same shift showed in attempt A below, where the trunks were left to
the router: it put 82 um trunk nets and the 193 um H-tree root net on M4,
and 1,247 ends of the same class failed at global route.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - attempt
     - skew SS / FF (limits 60 / 45 ps)
     - latest at SS (575.6 ps)
     - worst hold at FF
     - hold cells (1,637)
   * - A: trunks from the H-tree's root net, one head a strip, the router's
       own layers
     - not run
     - not run
     - not run
     - 2,332 (1,729 at global route)
   * - B: trunks from the feed, heads, branches and taps, feed, H-tree and
       trunks on M6 and M7 at twice the width and spacing in corridors,
       every branch brought to the aim at the tree stage
     - 62.9 / 43.6 ps
     - 576.5 ps
     - -19.5 ps (FAIL)
     - 1,128
   * - C: the strips' axes halfway between their straps, every clock cell
       where the plan puts it, logic moved aside
     - 62.7 / 39.4 ps
     - 568.3 ps
     - +3.4 ps
     - 1,447
   * - D: C, with the routers routing the structure's nets first
     - 57.4 / 33.9 ps
     - 562.9 ps
     - +3.6 ps
     - 1,447
   * - E: D, with the H-tree's cells placed by the pin where their run
       starts or ends, each level at its run's line plus or minus the pitch
     - 53.7 / 29.4 ps
     - 557.9 ps
     - +6.4 ps
     - 1,501
   * - F, G: E with the local trees' leaves at a 60 ps slew (SLVT, LVT)
     - 65.2 / 40.9 ps, 80.6 / 52.1 ps
     - 555.9, 565.8 ps
     - +8.1, -2.4 ps
     - 1,577, 1,427

In B the placement's estimates put each branch of the strips 0 to 47 ps
earlier than the extracted layout did, by its tap: the runs along the west
and east strips on M7 and the south strip on M6 jogged round the strips'
supply straps and the strips' own wires, up to 20 um a branch. C moved each
strip's clock axis between two pairs of straps (x = 9.07 and 397.87 um,
y = 10.97 um) and placed the clock cells exactly, the logic cells in their
way legalized aside. D bounds each structure net's length at 5% over its
corridors, so that both routers route these nets first. E aligns the
H-tree's pins, which cut the spread of its routed branches from 11.6 um to
4.0 um. F and G, meant to cut the local trees' cells, built 1,676 and 1,632
of them against 934 and spread the branches further; they were dropped.

E met every clock target, but its clock drew 2.29 mW against release 1.2's
1.69 mW (sign-off's power check alone): 0.74 mW in the 75 cells of the feed,
H-tree, trunks, branches, taps and free heads with their wide wires (0.26
mW in release 1.2's 23 H-tree cells), 0.26 mW in 125 delay cells behind
branches, and 1.26 mW in 934 cells of the local trees (1.39 mW in release
1.2's 620). The top alone drew 8.24 mW against the baseline's 7.67 mW, so the
top with its tiles would miss the power goal by 0.57 mW.

Power
-----

The power goal is the baseline of run 056: the top with its sixteen tiles at
most 164.66 mW, which with the tile's 9.81 mW leaves the top alone 7.675 mW.
Each attempt below ran the whole top on four threads from its synthesis with
the tile of release 1.2, and was judged by the own flat-timing check and by
the sign-off's power check alone (``--only power``), whose power by instance
(``power/instances.tsv`` of that run) gives each kind of clock cell's share.

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 12 10 12

   * - attempt
     - skew SS / FF (60 / 45 ps)
     - latest at SS (575.6 ps)
     - hold cells (1,637)
     - top alone (7.675 mW)
     - clock
   * - H: E with the swaps judged on extracted wires, taps BUFx6f, free
       heads BUFx4f, branches left within 10 ps of their aims (the lift
       ahead of the heads had its sign wrong)
     - 67.0 / 37.7 ps
     - not read
     - 1,293
     - 7.76 mW
     - 2.03 mW
   * - I: H with the lift's sign put right and every branch within 3 ps
     - 44.3 / 31.2 ps
     - 551.4 ps
     - 1,304
     - 7.81 mW
     - 2.06 mW
   * - J: I with the structure's nets at single width
     - not read
     - not read
     - 1,819
     - 7.91 mW
     - 2.07 mW
   * - K: I with each free head a clock gate held open, and the lift ahead
       of the heads on BUFx2 (RVT)
     - 53.6 / 32.0 ps
     - 558.1 ps
     - 1,681
     - 7.86 mW
     - not read
   * - L: K with the local trees on LVT buffers
     - 52.4 / 37.1 ps
     - 553.8 ps
     - 1,694
     - 7.73 mW
     - not read
   * - M: I with BUFx2 (RVT) ahead of the heads and the free heads, LVT
       local trees
     - 55.7 / 32.2 ps
     - 564.2 ps
     - 1,641
     - 7.89 mW
     - not read
   * - N: M with LVT free heads and pads
     - 65.0 / 45.0 ps
     - 560.8 ps
     - 1,584
     - 7.81 mW
     - not read
   * - P: M with the lift on BUFx2 (SLVT)
     - 54.6 / 30.9 ps
     - 559.1 ps
     - 1,614
     - 7.91 mW
     - 2.09 mW
   * - Q: P with SLVT local trees of BUFx4f to BUFx8 alone
     - 63.9 / 33.7 ps
     - not read
     - 1,536
     - not run
     - not run
   * - R: P with SLVT local trees of BUFx4f to BUFx16f, as in I
     - 50.7 / 34.1 ps
     - 552.0 ps
     - 1,506
     - 7.76 mW
     - not read
   * - S: R with the lift on the SLVT delay cells HB4xp67, HB2xp67 and
       HB1xp67, the slowest first while a whole one is lacking
     - 55.5 / 31.1 ps
     - 555.8 ps
     - 1,499
     - 7.69 mW
     - not read
   * - T: S with the swaps after routing from 15 ps of setup, not 20
     - 55.5 / 31.1 ps
     - 555.8 ps
     - 1,499
     - 7.69 mW, the same to 0.1 uW
     - not read
   * - U: S with BUFx2 (SLVT) as the lift's last step, and one HB4xp67 for
       the two BUFx12f of the tile delay
     - stopped at the tree stage: the aim moved from 532.9 to 559.0 ps
     -
     -
     -
     -
   * - U': U with HB2xp67 as the tile delay
     - 53.5 / 31.3 ps
     - 552.5 ps
     - 1,422
     - 7.645 mW
     - not read
   * - V: U' with the structure nets' length bound at 1% over their
       corridors, not 5%
     - 54.1 / 32.2 ps
     - 553.1 ps
     - 1,422
     - 7.640 mW
     - 1.905 mW

What each attempt found:

- I's clock drew 2.06 mW. The local trees' 978 cells took 1.16 mW, the
  H-tree 0.27 mW, the trunks, branches and taps 0.32 mW, and the 85 pads
  0.21 mW; most of the pads' power was in 55 of them, in chains of three to
  seven behind the twelve free heads, at the clock's full rate (about 3 uW
  each), while a pad behind a gate draws 0.14 to 0.9 uW. The registers that
  no gate clocks stand 35 to 115 ps ahead of the gated ones, whose gate is
  slower than a buffer, so the free heads' branches need that much delay.
- J: single-width structure nets made the H-tree 34 ps slower by the
  estimates, which know the rule, so the strips needed 122 pads and the top
  1,819 hold cells.
- K put the free heads' registers behind a gate like the others. Their pads
  went, but the builder put a buffer behind each weak gate (0.11 mW more in
  the local trees), and the RVT lift cells, which scale from SS to FF by
  0.55 against the SLVT pads' 0.60, left the west strip earlier at FF: about
  300 hold cells went on the paths from the west launchers into the tiles'
  atom inputs (29 in I).
- L, M and N: LVT local trees built more cells (1,027 to 1,031 against 978)
  and took 300 more hold cells; LVT pads and free heads spread the strips to
  65 ps at SS.
- P and R: BUFx2 (SLVT) for the lift keeps the pads' scaling, and halves its
  power; R saved 0.06 mW on I.
- S: the delay cells give 23 to 57 ps at SS for 1.1 to 1.3 uW, against a
  pad's 12 ps for 3 uW, and they scale from SS to FF as the pads do. The top
  alone came to 7.69 mW, 0.02 mW over.
- T: the top drew the same power to 0.1 uW with swaps from 15 ps, so they stay at
  20 ps.
- U and U': the two BUFx12f of the tile delay drew 13 uW at the full rate;
  one HB2xp67 gives the same delay, and BUFx2 as the lift's last step spares
  the pads behind the free heads, which drove the free trees at full rate.
- V routes the structure first within 1% of its corridors (and 2 um), which
  cut the spread of the H-tree's routed ways from 7.2 to 4.0 um (run 058).

Release 1.3's tree
------------------

V is the tree of release 1.3. At its global route two ends stand under
0 ps of hold at FF, both in the south strip (release 1.2: 648, 445 of them
into the east strip's force FIFO entries). Its clock cells: the root, the feed, one tile
delay cell, the H-tree's seven cells and sixteen tile drivers, eight trunk
cells, six branches, twelve taps and twelve free heads (64 in all), 27 lift
cells (five ahead of the heads, 22 ahead of the free heads), 47 pads and
978 cells of the local trees: 1,116 buffers and delay cells with the 65
gates of the design, against release 1.2's 643 buffers. The top alone draws
7.64 mW, of which the clock 1.905 mW (release 1.2: 1.69 mW on the baseline's
run, 1.65 mW in run 049's breakdown). What limits it: the power goal, met by
0.035 mW; the skew at SS, 54 ps against 60, set by the strips' spread of 16
to 17 ps about their aims (each strip's branches stand 5 to 9 ps either side
of it, with the free heads' registers among the earliest); and the
quarters' runs into column 0, which pass through the west strip's logic
(run 058).
