signoff-13: final-40, signed off and recorded
=============================================

``signoff run signoff/cre.toml --record --out build/signoff/cre`` on final-40 at commit
``9b2a10c`` (the bench copy's sum now holds the project's folder), with ``signoff run
--only faults`` beside it for its first 14 minutes, in which all seven planted faults were caught.
About 83 minutes from the start to the verdict::

  PASS lock 3 of 3; rebuilt 8 of 8; size; design 14 of 14; structure; bench 20 of 20;
  placement; coverage; crossings; equiv; lvs; rtl; electrical; parasitics; corners;
  slack 42 of 42; grid; power; ir; macros; drc; mutants; routing; gatesim 24 of 24;
  exceptions; clocks; constrained 19 of 19; sdc 25 of 25; goals
  PASS  faults       7 of 7 items passed, 674 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cre: 30 passed; not applicable: frozen, antenna, levels, record

Figures (``report.json``): setup +0.4 ps (func, SS) and +3.35 ns in shift, hold +2.8 ps (shift,
FF) and +3.1 ps in func (FF), power 325.15 mW (macros 258.43 mW), IR drop 1.79% on VDD and
1.21% on VSS, clock pin slew 32.8 ps at TT, core port registers within 15.5 ps of their mean
arrival at SS, router and sign-off DRC 0, return 40.01 to 40.02 bytes a cycle, pass-through 11.4
to 11.6 cycles, 69,530 synthesis cells, mutants 100% (95% in control logic), lines 100% and
branches 99.6%. The sign-off's ``clock_skew_ns`` reads 154.7 ps (145.8 ps on final-39), with no
limit, as listed.

The project's checks on the same layout are those of signoff-12: the lane table fails on the core
insertion alone (380.05 ps against 380 ps, listed), and the others pass.
