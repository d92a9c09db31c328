signoff-10: ECO 1, recorded
===========================

``signoff run signoff/cre_eco1.toml --record --out build/signoff/cre_eco1`` on the layout of
eco1-1 trial l, in the working checkout of ``0fd76f9`` (the build folder held release 1.2's
layout, the patched copy and the ECO's layout, views and checks of the same commit), after
``make eco-checks`` had passed (scan shift, reset X, equivalence of the routed netlist with the
copy's synthesis, view pins, view timing, flow results, lane compare). 2,900 s::

  PASS lock; rebuilt 8 of 8; size; structure; bench 20 of 20; design 14 of 14; crossings;
  coverage; frozen 7 of 7; grid; lvs; placement; equiv; rtl; power; electrical; parasitics;
  corners; slack 45 of 45; macros; drc; ir; gatesim; mutants; routing; exceptions; constrained;
  clocks; sdc; goals; faults 1 of 1
  N/A antenna (no rules in the kit), levels (flat), record (16 figures written)
  SIGNOFF PASS cre-eco1: 31 passed; not applicable: antenna, levels, record

Figures: setup +3.0 ps (func SS), hold +2.1 ps (shift FF), power 322.60 mW (macros 258.44),
IR drop 1.79%, die 72,665 um2, return 40.01 bytes a cycle, pass-through 11.4 cycles, synthesis
cells 68,418, frozen figures 638 added, 190 removed, 28 resized, 7 moved, 2,037 nets rerouted.
The sign-off's clock_skew_ns reads 146.1 ps (145.8 ps on final-39), unlimited, as listed for
release 1.2.

An earlier whole run of the same layout (the copy's bench then had 28 runs) failed ``design``:
``bench/runs: 28 runs (at most 12)``; the counts cases were then folded into the twelve runs
(0fd76f9) and the run was stopped and started again. The first trial run in this session also
stopped without a verdict when the session's tools were interrupted.
