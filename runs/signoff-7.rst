signoff-7: the whole sign-off of final-34
========================================

``signoff run signoff/cre.toml --record --out build/signoff/cre`` on final-34 (commit 2f8d61c's
flow with the views of a1545a1 in the working copy), 3,200 s. The verdict was SIGNOFF FAIL: 28
checks passed and two failed, both on the scan input ``scan_in[15]``'s net, which the last shift
pass of final-33 and final-34 had changed after the func ECO. The figures that it wrote to
``runs/signoff.csv`` were not committed, since the layout failed.

::

  PASS   rebuilt      8 of 8 items passed, 5 s
  PASS   size         2 of 2 items passed, 36 s
  PASS   structure    7 of 7 items passed, 46 s
  PASS   crossings    9 of 9 items passed, 188 s
  PASS   lvs          7 of 7 items passed, 505 s
  PASS   equiv        6 of 6 items passed, 619 s
  PASS   rtl          7 of 7 items passed, 1003 s
  FAIL   electrical   11 of 13 items passed, 1014 s
         fail slew/func/SS: 2 pins over; worst scan_in_buffer_15/A 0.3283 ns (at most 0.32),
         load_slew17469/Y 0.3245 ns (at most 0.32)
  FAIL   slack        44 of 45 items passed, 1019 s
         fail setup/func/SS: -0.002712 ns (at least 0), req_valid to
         u_request.skid_data[32]$_DFFE_PP_/D; 1 of 83745 endpoints miss
  PASS   power        8 of 8 items passed, 1312 s
  PASS   ir           2 of 2 items passed, 1646 s
  PASS   mutants      2 of 2 items passed, 1751 s
  PASS   drc          3 of 3 items passed, 1802 s
  PASS   gatesim      24 of 24 items passed, 1839 s
  PASS   routing      6 of 6 items passed, 2119 s
  PASS   clocks       10 of 10 items passed, 2996 s
  PASS   constrained  19 of 19 items passed, 2996 s
  PASS   sdc          25 of 25 items passed, 2998 s
  PASS   faults       6 of 6 items passed, 202 s

So the clock gates passed every function and structure check of the sign-off on the routed
design: the RTL proof, the equivalence, the gate-level bench, the crossings and the mutants.
The last shift pass moved the request input's setup from +1.5 ps (final-32) to -2.7 ps and left
two slew violations on the scan input's net. final-35 drops the pass and asks more hold of the
scan inputs in the shift stages instead (``scan_input_hold_margin``).

The figures also showed that the outline had changed: ``die_area_um2`` 70,533.6 against the
frozen 72,665.1 (die 242.78 x 290.52 um, core 238.46 x 286.20 um). The floorplan stage sized the
core from the netlist's cell area at 62% utilization, and the gated netlist is 3% smaller, so
every layout from final-30 on had a smaller outline. The frozen outline is now a setting
(``core_width``, ``core_height``), and ``scripts/floorplan_check`` holds the floorplan to it and
the utilization to at most the 62% start; run on final-34's floorplan it fails:

::

  FAIL core width 238.464 um is not the frozen 242.136 um
  FAIL core height 286.200 um is not the frozen 290.520 um
  floorplan_check: FAIL (2)

Figures of final-34 (the smaller outline): total power 323.87 mW, of which the macros 258.52 mW
and the cells 65.35 mW (79.44 mW in final-29); clock 29.32 mW, sequential 21.37 mW,
combinational 14.67 mW; IR drop 1.57%; clock pin slew at TT at most 25.0 ps; 141,447 timed
endpoints; 89,282 placed cells; 1,209,061 um of wire; no DRC.
