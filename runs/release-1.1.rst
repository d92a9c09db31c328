release-1.1: the release sign-off of 5026f89
============================================

A clean clone of commit 5026f89 beside the locked copy, with no build folder, ran
``make signoff SIGNOFF_FLAGS=--release``: synthesis, the layout (``final.def`` sha256
``ea5e40b5...``, final-37 byte for byte), the views, the project's checks (all passed: lane
table, SLVT share, scan shift, reset X, equivalence of the routed netlist, flow results, hold
classes, view pins, view timing with its 14 listed groups, and the view timing case failing as it
must), then the sign-off with the release bars. 3,733 s (62 minutes) from the clone to the
verdict, on 15 cores with nothing else running after its first minutes.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 4 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  design       14 of 14 items passed, 31 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  bench        20 of 20 items passed, 56 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     3 of 3 items passed, 137 s
  PASS  crossings    9 of 9 items passed, 150 s
  PASS  equiv        6 of 6 items passed, 305 s
  PASS  lvs          7 of 7 items passed, 423 s
  PASS  placement    4 of 4 items passed, 498 s
  PASS  grid         7 of 7 items passed, 516 s
  PASS  rtl          7 of 7 items passed, 637 s
  PASS  power        8 of 8 items passed, 951 s
  PASS  macros       11 of 11 items passed, 1084 s
  PASS  gatesim      24 of 24 items passed, 1160 s
  PASS  drc          3 of 3 items passed, 1237 s
  PASS  parasitics   3 of 3 items passed, 1274 s
  PASS  electrical   13 of 13 items passed, 1276 s
  PASS  ir           2 of 2 items passed, 1277 s
  PASS  corners      11 of 11 items passed, 1277 s
  PASS  slack        45 of 45 items passed, 1278 s
  PASS  mutants      2 of 2 items passed, 1294 s
  PASS  routing      6 of 6 items passed, 1321 s
  PASS  exceptions   3 of 3 items passed, 2883 s
  PASS  clocks       10 of 10 items passed, 2884 s
  PASS  constrained  19 of 19 items passed, 2884 s
  PASS  sdc          25 of 25 items passed, 2884 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 140 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cre: 31 passed; not applicable: frozen, antenna, levels

``record`` passed 18 of 18: every figure of this run lies within 2% of those that signoff-8
wrote into ``runs/signoff.csv`` (power 323.38 mW, setup +4.6 ps, hold +9.6 ps, 67,679
synthesis cells, die 72,665 um2). The committed views equal the ones built (``rebuilt``, 8 of
8), and their manifest is in doc/release-1.1.rst.
