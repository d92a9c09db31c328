release-1.2: the release sign-off of 7af22aa
============================================

A clean clone of commit 7af22aa beside the locked copy, with no build folder, ran
``make signoff SIGNOFF_FLAGS=--release``: synthesis, the layout (``final.def`` sha256
``59c3177e...``, final-39 byte for byte), the views, the project's checks (all passed: lane
table, SLVT share, scan shift, reset X, equivalence of the routed netlist, flow results, hold
classes, view pins, view timing with its listed groups, and the view timing case failing as it
must), then the sign-off with the release bars. 3,562 s (59 minutes) from the clone to the
verdict, on 15 cores with nothing else running.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      8 of 8 items passed, 5 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 41 s
  PASS  design       14 of 14 items passed, 63 s
  PASS  bench        20 of 20 items passed, 64 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 105 s
  PASS  coverage     3 of 3 items passed, 140 s
  PASS  crossings    9 of 9 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 284 s
  PASS  grid         7 of 7 items passed, 377 s
  PASS  rtl          7 of 7 items passed, 598 s
  PASS  lvs          7 of 7 items passed, 626 s
  PASS  parasitics   3 of 3 items passed, 829 s
  PASS  electrical   13 of 13 items passed, 829 s
  PASS  corners      11 of 11 items passed, 830 s
  PASS  slack        45 of 45 items passed, 832 s
  PASS  power        8 of 8 items passed, 944 s
  PASS  macros       11 of 11 items passed, 1098 s
  PASS  mutants      2 of 2 items passed, 1286 s
  PASS  drc          3 of 3 items passed, 1322 s
  PASS  gatesim      24 of 24 items passed, 1333 s
  PASS  ir           2 of 2 items passed, 1368 s
  PASS  routing      6 of 6 items passed, 1662 s
  PASS  exceptions   3 of 3 items passed, 2637 s
  PASS  clocks       10 of 10 items passed, 2637 s
  PASS  constrained  19 of 19 items passed, 2637 s
  PASS  sdc          25 of 25 items passed, 2638 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 143 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cre: 31 passed; not applicable: frozen, antenna, levels

The record check compared the run's 18 figures with ``runs/signoff.csv`` (signoff-9) and all
agreed. The manifest of the views built in this run:

::

  cre.lef                  263638  7d78dbf732998aee721a02d0f7316c4d92926938f955d1c6307e367da8f33cae
  cre.v                  11870851  7d1027b3edb778792a106f7d0ae3a3e714bf9fb45ead570f9ad2c9afe51a365e
  cre_func_ss.lib         3179670  8b58093f5841127364cee8d8a3739f215f4d58756887a53d694aabcb508c848f
  cre_func_ff.lib         3116229  adeaf4fad7704fe7a6c30a2ea9b16b6b884e49321ed4a71a6a9110df2d9db0c3
  cre_shift_ss.lib        3395106  724eec9a9da44bfa7144da2d2bc90fa74e1afa1e910bc7f8047174430c685d49
  cre_shift_ff.lib        3380178  bcd157659e511aa9969b1632154f3954a350da07f975888718ee8a5986582771
  cre_func.sdc               5841  29ea0ef760297e4b18901690413c5e6237b9f826c33661045ea842305864328e
  cre_shift.sdc              1701  98d874b548fa0ad1fb4e0666649ab570e4f7f9d1ff36461a7499c0a8e0ee88de
  cre.gds               195245566  bce1706a4101ee0969b39fa166818ebda9bf7f5ea847883cdd7535f201593dd7
  cre_ss.spef           206998575  73501300bce951ad4b348947665d5d667715470a14a1388dd5c2677ec706ee4a
  cre_ff.spef           206998575  73501300bce951ad4b348947665d5d667715470a14a1388dd5c2677ec706ee4a

CI (``.ci/run`` in a clean clone of 7af22aa, with an empty HOME) passed in 1,015 s. Its early
sign-off reads the lock as not applicable, since that clone has no locked copy beside it.
