Release run of 50acc94
======================

A fresh clone of commit 50acc94 was built into an empty build folder with
``make signoff SIGNOFF_FLAGS=--release``.

- ``pia_tile``: SIGNOFF PASS under the release bars, 28 checks, the lock,
  the power goal (9.10 mW against 9.47 mW) and the record (16 of 16 figures
  within 2% of runs/signoff.csv) included; mutants 29 of 30 and 19 of 20,
  coverage 100% of lines and branches. The tile's routed DEF came out byte
  for byte as in run 049, built in the working checkout from the same
  files.
- ``pia_top``: its routed DEF also came out byte for byte as in run 049. Its
  sign-off failed the electrical check on one pin, the input of
  ``load_slew12857`` at 326 ps of slew against the 320 ps limit, on a long
  wire with a single load behind a BUFx24. The check of the recorded
  figures in run 049 had left the electrical check out. The run was stopped
  there, 11 minutes into the top's sign-off.

The top's last slew repair now keeps a 20% margin (commit b54b766), and the
top was built again and signed off whole in the working checkout (run 051).
The tile is unchanged by that commit.

CI (``.ci/run``) passed 12 of 12 steps on commit 50acc94 in 18.7 minutes,
from a fresh clone with an empty HOME and only the system's directories on
PATH.

The layouts repeat exactly at the pinned thread count: both DEFs of this
run equal those of run 049, and a rebuild of release 1.1's commit gave the
same tile netlist and power table as the build of run 047's session (run
048).
