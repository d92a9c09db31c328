signoff-15: final-41 with the core reset bench, signed off and recorded
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` on final-41 at commit ``585f164``, in a build folder made
afresh on this machine (``make final views`` rebuilt ``final.def`` byte for byte, sha256
``4edbcba5...``): the project's checks first, then ``signoff run signoff/cre.toml --record --out
build/signoff/cre``, about 66 minutes in all, with ``.ci/run`` on a clean clone beside it for its
first 35 minutes. Against signoff-14 the configuration adds the core reset bench
(``tests/cre_reset_tb.sv``, run ``counts_core_reset``) as an extra bench, which the coverage and
mutants checks run beside the twelve runs of ``tb/``, and the planted fault ``failed_event_reset``
(``tests/faults/failed_event_reset.patch``, judged by ``make bench-reset``)::

  PASS lock 3 of 3; rebuilt 8 of 8; size 2 of 2; design 14 of 14; structure 7 of 7;
  placement 4 of 4; bench 20 of 20; coverage 3 of 3; crossings 9 of 9; grid 7 of 7; lvs 7 of 7;
  equiv 6 of 6; rtl 7 of 7; macros 11 of 11; power 8 of 8; electrical 13 of 13;
  parasitics 3 of 3; corners 11 of 11; slack 42 of 42; drc 3 of 3; routing 6 of 6;
  mutants 2 of 2; gatesim 24 of 24; ir 2 of 2; exceptions 3 of 3; clocks 10 of 10;
  constrained 19 of 19; sdc 25 of 25; goals 3 of 3
  PASS  faults       8 of 8 items passed, 480 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cre: 30 passed; not applicable: frozen, antenna, levels, record

The new fault's item (``report.json``)::

  failed_event_reset: pass, the command exited with 2 and printed 'LANE_FAILED reads'

and the first lines of its log, on the copy with the patch::

  BENCH ERROR 858.488 ns: core reset 13 core cycles after the completions (queued at cycle 0 of 8): LANE_FAILED reads 00000100, not 00000000
  BENCH ERROR 909.150 ns: core reset 14 core cycles after the completions (queued at cycle 0 of 8): LANE_FAILED reads 01010000, not 00000000
  BENCH ERROR 959.812 ns: core reset 15 core cycles after the completions (queued at cycle 0 of 8): LANE_FAILED reads 00000001, not 00000000

Figures (``report.json``), the same as signoff-14's to the digits recorded: setup +13.8 ps (func,
SS) and +3.36 ns in shift, hold +3.1 ps (shift and func, FF), power 325.07 mW (macros 258.43 mW),
IR drop 1.79% on VDD and 1.25% on VSS, clock pin slew 35.6 ps at TT, router and sign-off DRC 0,
return 40.01 to 40.02 bytes a cycle, pass-through 11.4 to 11.6 cycles, 69,530 synthesis cells,
mutants 100% (95% in control logic; survivor 108, ``rtl/cre_reorder.sv`` ``slot_reading[1]``
inverted, as recorded in signoff-6), lines 100% and branches 99.6% by the main bench alone.
``runs/signoff.csv`` was rewritten with the same figures, so it does not change. ``clock_skew_ns``
reads 162.3 ps, with no limit, as listed.

The project's checks before it, in ``make signoff``, all passed (``build/signoff-checks.status``
0)::

  lane_table: pass
  slvt_share: pass
  scan_shift: pass
  xprop_reset: pass
  equivalence: EQUIVALENT   (routed netlist against the RTL)
  PASS flow results
  view_pins: PASS
  view_timing: PASS
  view_timing_case: fails as it must

``.ci/run`` on a clean clone of ``585f164`` with an empty HOME passed in 35 minutes (its
``make ci`` ran ``make bench-reset``: both starts passed), and its ``final.def`` equals this one.
