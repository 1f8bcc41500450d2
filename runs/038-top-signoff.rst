Top sign-off
============

The whole sign-off of the top, with --record, gives SIGNOFF PASS. It read the
layout built at commit e5716f4 (balanced tree of run 037, runs of four tie
buffers on column 2's row-0 pins) on the tile of run 036, with the bench of
commit 77f4c97 and an empty pending list.

The first whole run of this top, before the tie change, failed only on the
slew at four ``north_unload_data`` pins of ``u_tile_r0_c2`` (0.316 ns at SS
against the tile view's 0.297 ns), on runs of eight pins from one buffer.
It was stopped before DRC. With four pins a buffer the electrical check
passed on a rebuilt copy (build folder ``top_fix``), and the layout was
rebuilt in place.

Verdict lines::

    signoff 1.6d: pia_top (block, asap7)
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
            note: traced to their pins, and not checked inside: pia_tile
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 103 (control): rtl/pia_pair_pipe.sv:51: u_tile_r2_c0.tile_rst_n inverted in 'slot[i] <= '0'
            note: survivor 106 (control): rtl/pia_unload_sequencer.sv:52: ... in the logic of u_south.u_sequencer.issued_all
    PASS  drc          3 of 3 items passed, 3025 s
            note: the deck ran on 336 of the die's 1680 windows; --seed draws others
            note: 392682 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    figures: bench_pairs_per_cycle=16 bench_latency_cycles=28 synth_cells=21558 cell_area_um2=7322.3
      power_mw=175.6 setup_slack_ns=0.053783 hold_slack_ns=0.002062 timed_endpoints=47234
    SIGNOFF PASS pia_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 034
     - this run
   * - setup at SS, hold at FF
     - +88.2 ps, +3.0 ps
     - +53.8 ps, +2.1 ps
   * - port skew at SS, clock slew at TT
     -
     - 12.5 ps, 28.3 ps
   * - IR drop, VDD and VSS
     - 0.65%, 0.78%
     - 0.61%, 0.73%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (551), 100% (217)
   * - placed cells, synthesized cells
     - 51,609, 21,679
     - 51,201, 21,558
   * - workload power at TT
     -
     - 175.6 mW

The tile's mutation check, run alone again on the bench of commit 77f4c97
(``--only mutants``), now catches 30 of 30 and 18 of 20: the reservation
mutant that survived in run 036 dies in the stalls run. The stuck column-0
term survives, as the top ties column 0's west force pins.

Not checked by this run: DRC on every window (336 of 1680 are read), devices
in LVS (the kit has no deck), the tiles' insides in LVS (their own run
checks them), antennas (the kit has no rules).
