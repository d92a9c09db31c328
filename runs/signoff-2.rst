signoff-2: whole sign-off run on final-7
========================================

The second whole run was made on the routed design of final-7 (the netlist of the RTL at 2deb449,
with the clock buffers renamed apart from their nets, every scan flop stitched and ``scan_out``
gated by ``scan_mode``). To keep the RTL and the bench equal to that layout while the working
tree moved on, it ran in a separate checkout of 7f1e27c, with the sign-off configuration and the
pending list of e3d5f59 and copies of ``build/synth/cre.v`` and ``build/flow/final.*``. It ran from
00:38 to 01:53 and ended SIGNOFF FAIL: 17 groups passed, and 12 failed or stayed open.

.. code-block:: text

   PASS  lock, size, bench, design, coverage, placement, lvs, grid, mutants, electrical,
         corners, slack, macros, drc
   pass, but a pending row had nothing left to list: equiv, rtl, gatesim, parasitics, power
   OPEN  structure    fail unread_input: 54 unread inputs not listed under [[allow]]
   OPEN  crossings    fail reset/core_rst_n: core_rst_n to event_turn[0]: stage 1 of 2
                      (event_turn[0]) must feed one flip-flop of its own clock and nothing else
   FAIL  clocks       fail slew/func/TT: 245.8 ps (at most 60),
                      g_lane[1].u_lane_rx.u_rx_reset_sync.stage2_n$_DFF_PN0_/CLK; 86 of 26197 pins over
                      fail port_skew/func/SS/rx_clk1: 0.12421 ns (at most 0.055555), 141 of 141 over
   FAIL  exceptions   fail paths: 2 of 16 exceptions match no path in any mode:
                      set_max_delay at constraints/cre_func.sdc:99, set_false_path at :101
   OPEN  record       runs/signoff.csv has no row for cre
   OPEN  ir           fail drop/VDD: 7.3489 % (at most 2.5), 51.4 mV at
                      u_reorder.link_bank[1].u_link.u_macro (236.927, 83.856)
                      fail drop/VSS: 5.0463 % (at most 2.5), 35.3 mV at the same macro

Against signoff-1, the name fix let the netlist groups run, and equivalence with the synthesized
netlist, the proof against the RTL, the bench on both netlists, the parasitics and the power all
pass. Removing their pending rows was the only thing left to do for them.

Causes and fixes
----------------

structure. The reserved sideband bits 15 to 13 of every lane and request bits 91 to 50 are read
by nothing. They are now listed under ``[[allow]]`` with that reason (2a13dbe).

crossings. Synthesis built the reset synchronizer's scan bypass (the reset port when
``scan_mode`` is high, the synchronizer's output when it is low) as a hazard-free mux with a
consensus term, through which ``core_rst_n`` reaches 1,828 core registers even with ``scan_mode``
held low. The bypass is now a wrapper of kit cells, like the clock mux (3b7f2f1). The same commit
gives the lane state that the core reset does not clear a synchronously asserted copy of it,
which the check did not flag but which an asynchronous assertion near an edge could leave half
updated. Neither change has been through a layout yet.

clocks. The lane fifo registers behind their clock gates are clocked about 100 ps after the
capture bank, so every capture register lies 97 to 124 ps from its clock's mean arrival at SS,
against 55.6 ps (signoff-1 read 60.5 ps on final-6, whose gated clock nets lacked parasitics). A
first attempt in final-8 did not close it. The small clock nets of the reset synchronizers got no
buffer, and 86 clock pins exceed the 60 ps slew limit at TT.

exceptions. Since ``scan_out`` is gated by ``scan_mode``, it is constant in ``func``, and the two
exceptions on it match nothing. They are removed from the constraints; no run has checked that
change yet.

ir. The static drop at the workload's power is three times the limit, worst at a descriptor
macro on the east edge, with each rail fed over its M9 pin shapes alone. Its cause (the M9
pitch of 21.6 um, the thin M5 straps over the macros, or the feed points) has not been found
yet, and it stays open in ``signoff/pending``.
