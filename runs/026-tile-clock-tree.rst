Tile: clock tree, hold margins and routing
==========================================

The tile now runs from detailed placement through the clock tree, global routing and detailed routing to a
filled layout, its GDS and the views for the top. Setup is repaired at SS and hold at FF in one session with
both corners loaded. Figures below are from OpenROAD's extraction of the routed DEF with the platform's rules and
the functional constraints, which came within 3 ps of the sign-off's worst slack on run 028, unless a stage
summary is named.

First tree
----------

The first tree (run 026) was built with ``-max_skew 20`` and otherwise the builder's own choices. Its latency
was 197 to 207 ps at SS, and the clock gates of the lane buffers' entries met their clock about 100 ps before
their registers, behind two levels of buffers under each gate::

    [WARNING CTS-0927] clk reaches a clock gate or divider 98.6 ps before its last register.
    Startpoint: west_force_valid (input port clocked by clk)
    Endpoint: u_force_input.u_buffer.g_entry[3].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
    -105.84   slack (VIOLATED)

With 150 ps inside the tile, a lane's valid bit cannot reach a gate enable whose clock arrives that early. The
lane buffers were changed to load their next free entry in every cycle, so that no input pin reaches a gate
enable, and the unload register to clear itself (run 030 is on that RTL).

Hold margins
------------

Hold repair in the first tree took 3,613 buffers with a margin of 10 ps and 25 ps more on input paths. At the
lane inputs the 5% derates act on the whole tree, since the port delay counts from a reference register whose
clock path shares almost nothing with the capturing one. The input registers therefore capture about 30 ps
early at SS and 20 ps late at FF against the reference, and every picosecond of hold delay at FF costs about
2.5 ps at SS. With 25 ps more margin the lane buffers' data inputs missed setup by up to 103 ps.

.. list-table:: Extra hold margin on input paths, with 5 ps on all paths (routed tile, RTL before the lane change)
   :header-rows: 1

   * - input margin (ps)
     - WNS at SS (ps)
     - TNS at SS (ps)
     - hold at FF (ps)
   * - 10
     - -23.4
     - -276
     - 5.4
   * - 15
     - -22.1
     - -1,065
     - 5.1
   * - 25
     - -32.9
     - -11,603
     - 5.5

We keep 10 ps. The 25 ps that the neighbours' skew asks for does not fit the 800 ps lane budget with this tree.

Clock gates and tree buffers
----------------------------

Synthesis puts the smallest clock gate (ICGx1) in every wrapper, and the flow barred all others. Letting the tree
and the repairs size the gates took the worst slack from -52.8 to -23.4 ps (run 029). After the lane change the
builder's tree was deep again, 250 to 258 ps at SS. Giving it only the strong SLVT buffers (BUFx24 at the root,
BUFx12f, BUFx16f and BUFx24 below) cut the latency to 160 to 176 ps and most of the derates' share with it.

.. list-table:: Routed tile after the lane change
   :header-rows: 1

   * - tree
     - latency at SS (ps)
     - WNS at SS (ps)
     - TNS at SS (ps)
     - hold at FF (ps)
     - cells
   * - builder's choice, gates sized
     - 250 to 258
     - -19.9
     - -4,443
     - -4.4
     - 29,143
   * - strong buffers, gates sized (run 030)
     - 160 to 176
     - -5.0
     - -61
     - 2.6
     - 28,035

The other trials on that RTL (``-max_skew 30``, ``-max_slew 45``, gates left at ICGx1) all stayed above 220 ps
of latency and near -20 ps of WNS.

Routing
-------

Global routing with adjustments of 0.5 on M2, 0.3 on M3 and 0.2 above uses 28% of the tracks, with one M2 edge
over its adjusted capacity by one track. Detailed routing ends with no violation in 12 s, after which every row
is filled with FILLER and FILLERxp5 cells of the row's flavour (97,826 of them), the taps kept.

Not checked, or failed
----------------------

- Repair on extracted wires after routing gained nothing (WNS -70.2 to -73.1 ps, TNS -3.75 to -3.60 ns by the
  router's own extraction) and is left out.
- Placement changes with the thread count, so the placed WNS of -12.0 ps at six threads is not comparable with
  later runs at eight. A margin of 60 or 120 ps on the lane inputs in global placement did no better than none.
- The remaining misses of run 030 are atom-lane data into the lane buffer, by up to 5 ps, where hold buffers for
  the 10 ps input margin take the setup slack. Run 031 closes them with a setup margin of 20 ps in the repairs.
