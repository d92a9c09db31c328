signoff-14: final-41, signed off and recorded
=============================================

``make signoff SIGNOFF_FLAGS=--record`` on final-41 at commit ``beb4928``: the project's checks
first (about 5 minutes), then ``signoff run signoff/cre.toml --record --out build/signoff/cre``,
about 87 minutes to the verdict, with ``.ci/run`` on a clean clone beside it for its first 41
minutes. The bench is the one in ``tb/``, which the sign-off reads through ``design.json``::

  PASS lock 3 of 3; rebuilt 8 of 8; size; structure; design 14 of 14; bench 20 of 20;
  coverage; crossings 9 of 9; placement; grid; lvs; equiv; rtl; electrical 13 of 13;
  parasitics; corners; slack 42 of 42; macros; power; drc; mutants; gatesim 24 of 24; ir;
  routing; exceptions; clocks; constrained 19 of 19; sdc 25 of 25; goals
  PASS  faults       7 of 7 items passed, 594 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cre: 30 passed; not applicable: frozen, antenna, levels, record

Figures (``report.json``): setup +13.8 ps (func, SS) and +3.36 ns in shift, hold +3.1 ps (shift
and func, FF), power 325.07 mW (macros 258.43 mW, so the cells 66.64 mW), IR drop 1.79% on VDD
and 1.25% on VSS, clock pin slew 35.6 ps at TT, core port registers within 11.9 ps of their mean
arrival at SS (9.4 ps at TT, 8.5 ps at FF), router and sign-off DRC 0, return 40.01 to 40.02
bytes a cycle, pass-through 11.4 to 11.6 cycles, 69,530 synthesis cells, mutants 100% (95% in
control logic), lines 100% and branches 99.6%. The sign-off's ``clock_skew_ns`` reads 162.3 ps
(154.7 ps on final-40), with no limit, as listed.

The project's checks before it, in ``make signoff``, all passed (``build/signoff-checks.status``
0)::

  lane_table: pass          (core insertion 361.7 ps at SS against 380, skew 40.2 ps)
  slvt_share: pass          (18.8%)
  scan_shift: pass
  xprop_reset: pass
  equivalence: EQUIVALENT   (routed netlist against the RTL)
  PASS flow results         (func setup +13.76 ps, hold +3.17 ps; shift hold +2.24 ps; 0 markers)
  view_pins: PASS
  view_timing: PASS         (one group listed: the shift setup of three lane resets)
  view_timing_case: fails as it must (req_valid setup shifted 5 ps in a copy of the model)

``.ci/run`` on a clean clone of ``beb4928`` with an empty HOME passed in 41 minutes, and its
``final.def`` equals this one (sha256 ``4edbcba5...``).
