Tile sign-off
=============

The routed tile (``build/pia_tile/10_detail_route.def`` and its GDS) was run through the whole sign-off after the
lane buffers and the unload register changed in RTL. It passes everything of its own. Setup at SS met once the
repair after the tree and after global routing aimed 20 ps past the router's estimates. The one check that still
fails, gate-level simulation, fails in the top's south strip at the first clock edge.

Verdict
-------

Whole run on the final layout (run 031)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 15429 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: pia_fifo.sv:76: Assertion
            failed in pia_top_tb.dut.u_south.u_unload_fifo.no_overflow: 'assert' failed.
    SIGNOFF FAIL pia_tile (not signed off): 25 passed; failed: gatesim; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

A layout from the same flow with a setup margin of 10 ps missed by less than a picosecond::

    fail setup/func/SS: -0.000646 ns (at least 0), west_force_data[81] to
    u_force_input.u_buffer.g_entry[3].entry[81]$_DFF_P_/D; 1 of 12446 endpoints miss, by 0.000646 ns in all

.. list-table:: Slack by corner, functional mode (shift mode meets setup by 1.86 ns and has the same hold)
   :header-rows: 1

   * - run
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - 028, first route
     - -69.7
     - 1.5
     - 39.9
     - 16.6
     - 8.5
     - 4.4
   * - setup margin 10 ps
     - -0.6
     - 52.3
     - 67.5
     - 19.6
     - 10.3
     - 4.7
   * - 031, setup margin 20 ps
     - 2.0
     - 53.4
     - 67.8
     - 22.4
     - 11.5
     - 4.1

.. list-table:: Other figures of run 031
   :header-rows: 1

   * - figure
     - value
   * - cells placed (no fill or taps), cell area
     - 27,876, 4,738.6 um2
   * - utilization, SLVT share of cells
     - 63.9%, 10.3%
   * - mean clock latency at SS, skew, clock slew at TT
     - 150 ps, 17.9 ps, 31.3 ps (limit 60 ps)
   * - static IR drop
     - 0.30%, 2.1 mV (limit 1.0%)
   * - power of the workload at TT
     - 10.2 mW
   * - router violations, DRC markers judged
     - 0, 0

Not checked, or failed
----------------------

- Gate-level simulation fails in the top's RTL, not in the tile: from a random or all-ones start the south strip's
  reset register may already read high at the first edge, and its unload FIFO's ``no_overflow`` assertion fires
  at 1 ns. It stands in the pending list.
- The inputs keep 10 ps of hold margin in the flow, not the 25 ps that the neighbours' skew asks for (run 026).
  Sign-off times the inputs with no margin, and the tile's own views leave it out.
- DRC ran on 36 of the 81 windows of 10 um. LVS traces metal and vias to the cells' pins and extracts no devices.
- The sign-off's setup at SS came 3 ps worse than OpenROAD's extraction of the same DEF, so a margin of a few
  picoseconds is not guaranteed at the next layout.
