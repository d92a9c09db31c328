signoff-8: the recorded sign-off of final-37
============================================

``signoff run signoff/cre.toml --record --out build/signoff/cre`` in a clean clone of 425b7ad
(the flow and views of final-37) beside the locked copy, after ``make signoff`` there had built
the layout (``final.def`` sha256 ``ea5e40b5...``, the same as the scratch build of final-37),
the views and the project's checks, all of which passed. A release run with ``--record`` as well
is refused ("CI and releases compare figures with the record; write it in a run of your own"),
so the figures were written in this run and committed in ``runs/signoff.csv``. 2,519 s from the
start of the sign-off to its verdict:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 4 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  design       14 of 14 items passed, 32 s
  PASS  structure    7 of 7 items passed, 38 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        20 of 20 items passed, 60 s
  PASS  coverage     3 of 3 items passed, 134 s
  PASS  crossings    9 of 9 items passed, 142 s
  PASS  equiv        6 of 6 items passed, 329 s
  PASS  placement    4 of 4 items passed, 334 s
  PASS  grid         7 of 7 items passed, 374 s
  PASS  lvs          7 of 7 items passed, 429 s
  PASS  electrical   13 of 13 items passed, 641 s
  PASS  parasitics   3 of 3 items passed, 643 s
  PASS  corners      11 of 11 items passed, 646 s
  PASS  slack        45 of 45 items passed, 647 s
  PASS  rtl          7 of 7 items passed, 784 s
  PASS  macros       11 of 11 items passed, 875 s
  PASS  power        8 of 8 items passed, 1233 s
  PASS  drc          3 of 3 items passed, 1363 s
  PASS  mutants      2 of 2 items passed, 1396 s
  PASS  gatesim      24 of 24 items passed, 1491 s
  PASS  ir           2 of 2 items passed, 1575 s
  PASS  routing      6 of 6 items passed, 1820 s
  PASS  exceptions   3 of 3 items passed, 2379 s
  PASS  constrained  19 of 19 items passed, 2379 s
  PASS  clocks       10 of 10 items passed, 2379 s
  PASS  sdc          25 of 25 items passed, 2380 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 134 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cre: 30 passed; not applicable: frozen, antenna, levels, record

Figures written to ``runs/signoff.csv``, against release 1.0's (signoff-6):

======================  ==============  ==============
figure                  release 1.0     final-37
======================  ==============  ==============
power_mw                337.933         323.38
synth_cells             78,206          67,679
cell_area_um2           17,072.5        16,356
wire_length_um          1,326,600       1,231,160
setup_slack_ns          0.000769        0.004614
hold_slack_ns           0.007256        0.009646
timed_endpoints         138,664         141,342
excepted_endpoints      53,914          55,802
die_area_um2            72,665.1        72,665
core_area_um2           70,345.4        70,345
bench figures           40.02, 11.5,    the same
                        14.85
======================  ==============  ==============

Other figures of the run: setup +4.6 ps (func, SS, the lane 2 credit output) and +3.19 ns in
shift; hold +9.6 ps (shift, FF) and +11.4 ps in func at FF; mean clock arrival at the core
registers 309.7 ps at SS and 227.5 ps at FF, and of ``scan_clk`` in shift 354.5 ps at SS and
251.5 ps at FF; core port registers within 20.3 ps of that mean at SS (limit 34.7 ps), and
every register within 37.8 ps of ``scan_clk``'s in shift; clock pin slew at TT
at most 26.6 ps; static IR drop 1.79% on VDD and 1.19% on VSS; 89,878 placed cells at 64.2%; no
DRC. Power 323.38 mW: clock 29.25 mW, sequential 21.26 mW, combinational 14.36 mW, macros
258.52 mW, leakage 6.10 mW (runs/power-2.rst splits it).
