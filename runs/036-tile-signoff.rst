Tile sign-off with eight local-sum entries
==========================================

The tile was rebuilt from RTL after the local-sum FIFO and the issue
reservations went from four to eight entries (run 035). Synthesis gave
24,290 cells (23,576 before). The floorplan sizes the die from the cell area
after the scan swap at 58%, so the die side grew by one step of the 2.16 um
grid, from 88.56 um to 90.72 um (core 88.56 um). The top keeps its pitch of
95.04 um, so its channels narrow from 6.48 um to 4.32 um.

The routed tile met setup at SS by 0.1 ps and missed hold at FF by 1.8 ps on
four input paths in the sign-off's timing. A scripted ECO stage (11_eco) on
the routed database then took 13 cells on the short paths to the next slower
threshold flavour, where setup through them kept its margin, and put a
BUFx2 in front of the register inputs of two input nets with 40 ps of setup
to spare. The first try with a 25 ps threshold buffered two more nets, whose
setup then missed by 5.5 ps in the stage's own timing, and was dropped.

Whole sign-off on the ECO database, with --record (commit 00c4f72 and the
bench of commit 5e7a842)::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 100 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 2 (all): rtl/pia_match_queue.sv:88: u_queue.first inverted in '!first'
            note: survivor 104 (control): rtl/pia_tile.sv:88: '!first_column' stuck at 1
    PASS  ir           2 of 2 items passed
    figures: bench_pairs_per_cycle=16 bench_latency_cycles=28 synth_cells=24290
      die_area_um2=8230.1 cell_area_um2=4934.7 power_mw=10.337
      setup_slack_ns=0.000252 hold_slack_ns=0.001773
    SIGNOFF PASS pia_tile: 26 passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 032
     - this run
   * - die side
     - 88.56 um
     - 90.72 um
   * - cells placed, cell area
     - 27,876, 4,738.6 um2
     - 28,980, 4,934.7 um2
   * - setup at SS, hold at FF
     - +2.0 ps, +4.1 ps
     - +0.25 ps, +1.77 ps
   * - workload power
     - 10.2 mW
     - 10.3 mW

Both margins are thin. The hold margin at the tile's inputs is 1.8 ps
against the 10 ps that the flow aims at for the skew between neighbour
tiles, so the top's clock tree must keep neighbours close (run 037). Two
mutants survive. With eight entries no bench run made the reservations run
out, so inverting the reservation test changes nothing that a run sees. The
stuck column-0 term is held at zero by the top, which ties column 0's west
force pins.
