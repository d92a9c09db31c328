signoff-1: first whole sign-off run
====================================

The whole sign-off command was run once on the routed design of final-6 (``build/flow/final.*``,
from the netlist of the RTL at 2deb449), from 23:27 to 00:30. Its verdict was SIGNOFF FAIL: 14
groups passed, 15 failed and 5 did not apply.

.. code-block:: text

   PASS  lock, design, size, placement, macros, grid, routing, drc, lvs, corners, slack,
         electrical, sdc, exceptions
   FAIL  bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, power, ir,
         parasitics, clocks, constrained, goals, record
   N/A   antenna, frozen, rebuilt, levels, faults
   figures: synth_cells=79124 die_area_um2=72649 core_area_um2=70330 period_ns=0.6944
            setup_slack_ns=0.017989 hold_slack_ns=0.006484

The layout itself holds up: DRC, LVS, routing, the power grid, the macros, electrical and the
slack in both modes at SS, TT and FF all pass, with +18.0 ps of setup and +6.5 ps of hold.

Causes of the failures
----------------------

Function groups (bench, coverage, mutants, goals). The run reads the RTL and the bench from the
working tree, in which the flush tag was being changed on both sides during the run. Every bench
run failed on the first flush command:

.. code-block:: text

   fail run/test=workload: BENCH FAIL, after: BENCH ERROR 23.262 ns: flush command
     7e00000000000000 is not opcode 3, tag ff, channel 4 x lane, zero address

With the change finished on both sides (8f24053), the same groups pass: bench 20 of 20, coverage
100% of lines and 99.4% of branches, mutants 27 of 30 and 19 of 20. The goals had no bench figure
to judge.

Netlist groups (gatesim, equiv, rtl, structure, crossings, power, ir, parasitics). The routed
netlist has an instance and a net of one name, which the netlist reader refuses:

.. code-block:: text

   final.v:123443: ERROR: Cannot add cell `\_028851__driver' because a signal with the same
     name was already created at final.v:28927

The 451 nets that parasitics reports as unannotated carry the same names. The flow's buffer
insertion named these instances after their nets, and it now renames them.

clocks. Every register of a lane's capture bank is clocked 60.5 ps before the mean arrival of
its clock, against 55.6 ps allowed for port registers, because the fifo registers behind their
clock gates arrive up to 170 ps after the bank. Eight return registers lie 39.9 ps from the core
clock's mean, against 34.7 ps.

.. code-block:: text

   fail port_skew/func/SS/rx_clk0: 0.060549 ns (at most 0.055555), 141 of 141 port registers over
   fail port_skew/func/SS/core_clk: 0.039917 ns (at most 0.03472),
     u_reorder.u_streamer.ret_data[411]$_DFFE_PP_/CLK at 0.2464, mean 0.2065; 8 of 711 over

constrained. The eight flops of the lane-reset synchronisers were left off the scan chains,
because the stitching filter took them for reset synchronisers, so their scan inputs are open.

record. No figures have been recorded yet.

What follows
------------

The flow renames the clashing instances, stitches the eight flops, gates ``scan_out`` with
``scan_mode``, and brings each lane's fifo clocks nearer its capture bank, which should also
remove most of the 28,000 hold cells. The layout must also be rebuilt on the RTL with the flush
sequence (b085efd). Every open item is listed in ``signoff/pending``.
