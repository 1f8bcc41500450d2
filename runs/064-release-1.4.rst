Release 1.4
===========

Release 1.4 is commit db17a5e, whose design is that of commit 8fc654a; the
commits between them hold sign-off goals, records and documents. A fresh
clone of it was built into an empty build folder under ``/var/cache``
(``make tile-views`` on eight threads, then ``make top-views`` on four),
and ``make signoff SIGNOFF_FLAGS=--release`` then ran both levels' sign-off
under the release bars and the own checks, in 77 minutes on eight threads
(the build before it took 26). Both routed DEFs came out byte for byte as
those of run 063's working checkout.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``pia_tile``, ``signoff run signoff/pia_tile.toml --release``
     - SIGNOFF PASS, 28 checks, the lock, the energy goal and the record
       (16 of 16 figures) included; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
   * - ``pia_top``, ``signoff run signoff/pia_top.toml --release``
     - SIGNOFF PASS, 30 checks, the lock, the energy goal and the record
       (16 of 16 figures) included; not applicable: frozen, antenna,
       rebuilt, faults
   * - ``make own-checks``
     - 5 passed, 0 failed; flat timing's skew 62.2 ps at SS and 36.7 ps at
       FF, as in run 063
   * - ``make handoff``
     - 22 views with their checksums and verdicts in
       runs/064-handoff-manifest.csv (``scripts/handoff_manifest.py``)

CI (``.ci/run``) from a fresh clone of db17a5e, with an empty HOME and only
the system's directories on PATH, passed 13 of 13 steps in 18.9 minutes,
while the release run shared the machine; ``unit-top``, with the directed
tests of run 061, took 98 s of them.

Against release 1.3's manifest (runs/060-handoff-manifest.csv), the tile's
LEF, netlist, Liberty, SPEF and SDC have the same checksums; its GDS
differs in 1,720 bytes, on the same routed DEF. Every view of the top is
new.
