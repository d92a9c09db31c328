signoff-11: final-40's first whole sign-off, stopped after the lock check failed
================================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``4cddd9b``, on final-40 as ``make final``
rebuilt it, ran the project's checks and then the sign-off. The sign-off was stopped by hand
after 32 minutes, because its lock check had failed at once::

  FAIL  lock         2 of 3 items passed, 1 s
          fail files: 6 of 9 locked files are missing or changed: tb/bench.mk, tb/cre_tb.sv, tb/cre_tb_backend.sv, tb/cre_tb_lane.sv, tb/cre_tb_pkg.sv and 1 more

The lane fault count cases and the flush sequence cases had been written into the locked bench
files in ``tb/``. They now stand in ``bench/bench.patch``, which ``make bench-source`` applies to
a copy, and the sign-off reads the copy's design file (signoff-12). Until it was stopped, every
other group that had reported passed: rebuilt, size, structure, design, bench (20 of 20),
coverage, crossings, equiv, grid, lvs, placement, power, electrical, parasitics, corners, slack
(42 of 42) and rtl. Macros, mutants, drc, gatesim, ir, routing, the timing audit's groups,
goals, faults and record did not report, and nothing was recorded.

The project's checks before it:

- ``lane_table`` failed on one figure, the latest core register clock arrival at SS, 380.05 ps
  against 380 ps (runs/final-40); SLVT share 18.8%.
- ``scan_shift``, ``xprop_reset``, the equivalence of the routed netlist (EQUIVALENT),
  ``flow_results`` (both modes, four routing passes, no marker), ``hold_classes`` (1,502 cells)
  and ``view_pins`` passed.
- ``view_timing`` failed on 21 groups. Six were the earliest arrival at ``req_ready``,
  ``cmd_valid`` and ``ret_valid``: the functional models carry the core reset's new arcs through
  its synchronizer's clear (259.3 ps to ``cmd_valid`` at SS), while the flat side, which did not
  set the timer's clear and preset arcs, read the clocked path (518.8 ps). The flat side now sets
  them in func. The others are model offsets against flat timing, now listed in
  ``signoff/pending`` with their figures: ``cmd_ready`` setup 6.2 to 6.3 ps optimistic at SS and
  4.0 to 4.1 ps at FF in both modes, ``ret_ready`` hold 2.9 to 3.0 ps pessimistic at FF, and the
  lane inputs' hold 1.5 ps optimistic at SS. The listed ``ret_ready`` setup row had nothing under
  it and was removed.
