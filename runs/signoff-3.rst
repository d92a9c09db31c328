signoff-3: whole sign-off of final-14
=====================================

This run is the whole ``signoff run signoff/cre.toml`` on final-14, started from the tree of a19fcff.
It ran from 03:32 to 04:42 and ended SIGNOFF FAIL: 22 groups passed, ``design``, ``drc``, ``slack``,
``clocks`` and ``electrical`` failed, and ``ir`` and ``record`` stayed open. The bench files changed
under it at 03:42 (b8eb594, the thirteenth run folded into l1), after the bench and coverage groups
had passed. Which version the later gate-level and mutant groups read was not checked, so those two
results are not counted for either commit.

.. code-block:: text

   FAIL  design       fail bench/runs: 13 runs (at most 12)
   FAIL  drc          fail rule/M7.W.2: 45 of 'Max. horizontal width of M7 : 640nm'
   FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row: remove the row
   FAIL  electrical   fail slew/func/SS: 8 pins over; worst load_slew29211/A 0.3341 ns (at most 0.32)
   FAIL  clocks       fail pending/port_skew/*: nothing fails under the pending row: remove the row
                      fail slew/func/TT: 178.46 ps (at most 60),
                      g_lane[2].u_lane_rx.u_rx_reset_sync.stage1_n$_DFF_PN0_/CLK; 32 of 26219 pins over
   OPEN  ir           fail drop/VDD: 2.6266 % (at most 2.5), 18.4 mV at u_reorder.status_bank[0]

Against signoff-2, every timing check passes: setup +7.3 ps at SS in ``func``, hold +7.5 ps at FF,
``shift`` with over 75 ps of hold. The port skew passes at every corner (the core port registers
within 19.5 ps of the mean against 34.7 ps, and the 568 lane capture registers listed as clocked
apart for pin timing), as do the exceptions, the constraints, LVS, routing, the grid, the macros,
equivalence, the RTL proof, the gate-level bench and the mutants (with four survivors above the
bars). The drop fell from 7.35% to 2.63% on VDD, with VSS passing.

Causes and fixes
----------------

design. The sign-off takes twelve bench runs at most. The stale flush answer sweep now runs at the
end of l1 (b8eb594).

drc. M7 shapes may be at most 0.64 um wide, and the grid's M7 straps were 0.864 um. final-16 has
0.544 um straps at 5.4 um.

slack and clocks. The pending rows for the setup miss and the port skew no longer match a failure and
must go.

electrical. Synthesis merged the reset bypasses' scan_mode inverters, and one INVx1 drove a 4.3 kohm,
21 fF net across the lane band. The ECO stage sizes these inverters up (final-18).

clocks. The lane reset synchronizers sit by their reset pins on the south edge, up to 200 um from
the lane tap that clocks them, and two lockup latches hang on the same taps; they took 116 to 178 ps
of slew. 22 fifo registers of lane 3 took 60 to 72 ps behind leaves of 17 registers each. final-19
gives the lanes' other-register taps a tree and the fifo gates 16 leaves.

ir. The descriptor macros abutted on the east edge were the worst points. final-17 spreads them
10.8 um apart.

The figures line of the report, for the record:

.. code-block:: text

   power_mw=337.03 setup_slack_ns=0.007271 hold_slack_ns=0.007529 timed_endpoints=1.3866e+05
   exceptions=14 excepted_endpoints=53914 die_area_um2=72665 cell_area_um2=17342
