signoff-12: final-40, recorded, one planted fault not caught
=============================================================

``signoff run signoff/cre.toml --record --out build/signoff/cre`` on final-40 at commit
``4ba8dc1``, with the design's bench read from the patched copy (``make bench-source``), and the
project's checks of ``make signoff`` run beside it. About 92 minutes, with CI running on a clean clone
beside it for the first 66 minutes::

  PASS lock 3 of 3; rebuilt 8 of 8; size; design 14 of 14; structure; bench 20 of 20;
  placement; coverage; crossings; equiv; lvs; rtl; electrical; parasitics; corners;
  slack 42 of 42; grid; power; drc; macros; gatesim 24 of 24; mutants; ir; routing;
  exceptions; constrained 19 of 19; clocks; sdc 25 of 25; goals
  FAIL  faults       6 of 7 items passed, 723 s
          fail gray_pointer: the command exited with 0 and did not print 'not a Gray step'
          note: the project is over 3 GB, so its copies lack 137 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL cre (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Figures: setup +0.4 ps (func, SS), hold +2.8 ps, power 325.15 mW (323.21 mW on final-39),
synthesis cells 69,530, cell area 15,996 um2, wire 1.30 m, 142,030 timed ends. The slack items
number 42 where release 1.2 had 45, since the shift mode no longer checks removal at the bypassed
synchronizers' clear pins.

The gray_pointer fault plants a binary write pointer in the lane receiver and runs ``make
bench-gray``. The sign-off plants it in a copy of the project that brings the build folder
along, and the bench's copy there was not written again, because its sum did not change; its
file list names the RTL by the full path of the original folder, so the bench ran on the
unplanted RTL and passed. The sum now holds the project's folder (``bench/bench.mk``), and
signoff-13 repeats the run.

The project's checks: lane table failing on the core insertion only (listed), scan shift,
reset X, equivalence of the routed netlist, flow results, hold classes, view pins and view
timing (with its listed groups) passing, and the model check's case failing as it must.
