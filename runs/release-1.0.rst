release-1.0: the sign-off with the release bars from a clean checkout
=====================================================================

Commit ``a399a9a`` was cloned into an empty folder, and ``make signoff SIGNOFF_FLAGS=--release``
ran there with nothing built before. Synthesis and the layout rebuilt final-29 byte for byte
(``final.def`` sha256 ``f20f5dd8...``, see runs/final-29.rst and its picture), ``make views`` built
the views, and the project's own checks all passed: the lane table and SLVT share, scan shift,
the reset X check of the routed netlist, its equivalence with the RTL, the flow results, the hold
classes, the view pins, the view timing (its 24 listed misses aside) and the model check's
failing case. The sign-off then ran with the release bars and took 96 minutes in all (5,778 s
from the clone to the verdict). The clone lay beside the locked copy, so ``lock`` compared it.

::

  PASS flow results
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 4 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  design       14 of 14 items passed, 40 s
  PASS  structure    7 of 7 items passed, 46 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        20 of 20 items passed, 70 s
  PASS  placement    4 of 4 items passed, 94 s
  PASS  coverage     3 of 3 items passed, 131 s
  PASS  crossings    9 of 9 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 374 s
  PASS  lvs          7 of 7 items passed, 619 s
  PASS  rtl          7 of 7 items passed, 846 s
  PASS  gatesim      24 of 24 items passed, 1156 s
  PASS  grid         7 of 7 items passed, 1214 s
  PASS  mutants      2 of 2 items passed, 1220 s
  PASS  macros       11 of 11 items passed, 1289 s
  PASS  drc          3 of 3 items passed, 1377 s
  PASS  parasitics   3 of 3 items passed, 1431 s
  PASS  electrical   13 of 13 items passed, 1432 s
  PASS  slack        45 of 45 items passed, 1436 s
  PASS  corners      11 of 11 items passed, 1436 s
  PASS  power        8 of 8 items passed, 1519 s
  PASS  ir           2 of 2 items passed, 1752 s
  PASS  routing      6 of 6 items passed, 4293 s
  PASS  exceptions   3 of 3 items passed, 4375 s
  PASS  constrained  19 of 19 items passed, 4375 s
  PASS  clocks       10 of 10 items passed, 4375 s
  PASS  sdc          25 of 25 items passed, 4376 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 153 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cre: 31 passed; not applicable: frozen, antenna, levels

Figures as recorded in ``runs/signoff.csv`` (``record`` passed, 18 of 18 within 2%): setup slack
+0.8 ps and hold slack +7.3 ps, power 337.9 mW, IR drop 1.79%, die area 72,665 um2, clock pin
slew 32.4 ps at TT, core port registers within 26.5 ps of their clock's mean arrival, 138,664
timed ends. ``rebuilt`` found each of the eight committed views equal to the one built, and
``faults`` caught the six planted faults in 153 s.

``.ci/run`` passed on a clean clone of ``8a18d64`` with an empty home folder in 42 minutes, run
at a lower priority beside this sign-off.
