signoff-9: the recorded sign-off of final-39
============================================

``signoff run signoff/cre.toml --record --out build/signoff/cre`` in a clean clone of 8df7efb
(the flow and views of final-39) beside the locked copy, after ``make signoff`` there had
built the layout (``final.def`` sha256 ``59c3177e...``, the same as the scratch build of
final-39b), the views and the project's checks, all of which passed. The figures were written
in this run and committed in ``runs/signoff.csv``, since a release run refuses ``--record``.
63 minutes from the clone to the verdict, of which the sign-off took 2,896 s to its last group
and 212 s for the planted faults:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 4 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  design       14 of 14 items passed, 48 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        20 of 20 items passed, 55 s
  PASS  coverage     3 of 3 items passed, 126 s
  PASS  crossings    9 of 9 items passed, 134 s
  PASS  placement    4 of 4 items passed, 210 s
  PASS  lvs          7 of 7 items passed, 397 s
  PASS  rtl          7 of 7 items passed, 511 s
  PASS  grid         7 of 7 items passed, 520 s
  PASS  equiv        6 of 6 items passed, 680 s
  PASS  power        8 of 8 items passed, 962 s
  PASS  electrical   13 of 13 items passed, 1012 s
  PASS  parasitics   3 of 3 items passed, 1016 s
  PASS  corners      11 of 11 items passed, 1020 s
  PASS  slack        45 of 45 items passed, 1023 s
  PASS  macros       11 of 11 items passed, 1195 s
  PASS  gatesim      24 of 24 items passed, 1358 s
  PASS  ir           2 of 2 items passed, 1548 s
  PASS  drc          3 of 3 items passed, 1560 s
  PASS  mutants      2 of 2 items passed, 1592 s
  PASS  routing      6 of 6 items passed, 1701 s
  PASS  exceptions   3 of 3 items passed, 2893 s
  PASS  clocks       10 of 10 items passed, 2894 s
  PASS  constrained  19 of 19 items passed, 2895 s
  PASS  sdc          25 of 25 items passed, 2896 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 212 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cre: 30 passed; not applicable: frozen, antenna, levels, record

Figures written to ``runs/signoff.csv``, against release 1.1's (signoff-8):

======================  ==============  ==============
figure                  release 1.1     final-39
======================  ==============  ==============
power_mw                323.38          323.21
synth_cells             67,679          67,679
cell_area_um2           16,356          15,742.1
wire_length_um          1,231,160       1,218,960
setup_slack_ns          0.004614        0.002828
hold_slack_ns           0.009646        0.002637
timed_endpoints         141,342         141,438
excepted_endpoints      55,802          55,866
die_area_um2            72,665          72,665.1
core_area_um2           70,345          70,345.4
bench figures           40.02, 11.5,    the same
                        14.85
======================  ==============  ==============

Other figures of the run: setup +2.8 ps (func, SS) and +3.24 ns in shift; hold +2.6 ps (shift,
FF), +3.1 ps in func at FF and +20.1 ps at SS; mean clock arrival at the core registers 321.6 ps
at SS and 231.1 ps at FF, and of ``scan_clk`` in shift 362.6 ps at SS and 254.3 ps at FF; core
port registers within 21.6 ps of that mean at SS (limit 34.7 ps), and every register within
56.1 ps of ``scan_clk``'s in shift (limit 500 ps); clock pin slew at TT at most 28.0 ps; static
IR drop 1.79% on VDD and 1.22% on VSS; 79,359 placed cells at 63.3%; no DRC. Power 323.21 mW: clock
29.95 mW, sequential 21.35 mW, combinational 13.37 mW, macros 258.54 mW, leakage 6.11 mW
(runs/power-3.rst splits it).

The run's ``clock_skew_ns`` figure reads 145.8 ps, where the sign-off of final-34 read 107.3 ps.
The sign-off sets no limit on it and its report does not say which pins it spans. The
specification's skew target of 60 ps is measured among the core registers by
``scripts/lane_table`` (45.1 ps at SS on final-39); the macro clock pins now lead their input
registers by up to 95.5 ps at SS by design. The figure is listed in ``signoff/pending``.
