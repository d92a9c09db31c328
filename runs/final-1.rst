final-1: first routed design through the sign-off timing
========================================================

This was the first run from the netlist with the return skid stage to the GDS: 18,735 core and
4 x 2,393 lane registers in 16 chains of 1,769 or 1,770 registers, with four lockup latches.
Setup repair at global routing closed every end, the router left no violation, and the extracted
design needed no ECO.

.. code-block:: text

   global route     worst slack max 20.70   worst slack min 9.96   tns max 0.00
   detailed route   Number of violations = 0.
   extracted        worst slack max 20.52   worst slack min 3.13   tns max 0.00
   failing ends on the routed design: setup 0, hold 0

The sign-off groups ``slack`` and ``electrical`` then failed in two places:

.. code-block:: text

   hold/shift/SS fail -0.1472 ns (at least 0), g_lane[3].u_lane_rx.read_stopped$_DFFE_PP_/QN to
     g_lane[3].u_lane_rx.u_stopped_sync.stage1$_DFF_P_/D; 568 of 59754 endpoints miss
   output_hold/shift/SS fail -0.048517 ns (at least 0), u_reorder.u_streamer.ret_data[372]$_DFFE_PP_/QN
     to ret_data[372]; 265 of 627 endpoints miss
   port_buffers fail 586 ports meet logic with no buffer or pad between

Every mode but ``func`` had been left to sign-off: in ``shift`` all five roots carry
``scan_clk``, so the paths between the core and the lanes and the port paths are timed across
roots of different insertion delay. The flow now has a stage between the clock trees and global
routing that reads the ``shift`` constraints and repairs hold there. The ports had no buffers of
their own, since the flow did not put them in. Placement now buffers every port that switches
before global placement.

=======  =========  ========  =======  ================  ==============
run      setup ps   hold ps   DRC      shift hold ps     port buffers
=======  =========  ========  =======  ================  ==============
final-1  +31.0      +8.7      0        -147.2            586 missing
=======  =========  ========  =======  ================  ==============

Figures in this table are sign-off's, at SS. The core tree reached 421 ps at its latest register,
over the 380 ps limit, and the fifo entries were still clocked about 150 ps after their capture
bank, which cost 33,200 hold buffers.
