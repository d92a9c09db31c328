final-3: taps evened out by their middle
========================================

This run evened out the core taps by the middle of their registers' arrivals, joined the macros
to the register tree after that, each from a net within reach of it, and kept the port buffers
from the repairs. On the extracted design, with the late arrival at every register clock pin
(``final/arrivals.rpt``), the core tree met both of its targets and every capture bank met its
limits:

.. code-block:: text

   core_clk registers        18745 pins    306.3 to   336.8 ps  spread   30.5 ps
   rx_clk0 capture bank        141 pins    120.7 to   127.5 ps  spread    6.9 ps
   rx_clk1 capture bank        141 pins    119.0 to   127.4 ps  spread    8.4 ps
   rx_clk2 capture bank        141 pins    117.1 to   123.7 ps  spread    6.6 ps
   rx_clk3 capture bank        141 pins    112.4 to   122.8 ps  spread   10.5 ps
   macro lead                   44 pins    -57.5 to    38.0 ps  spread   95.4 ps

The lane registers behind the fifo's clock gates are clocked up to 190 ps after the capture bank.
That is inside the lane's own timing (the bank's spread and insertion are what the limits bound),
but it costs hold cells on the capture-to-fifo paths, 15,192 at the tree stage and 8,229 more in
``shift``.

Sign-off passed ``electrical`` and every ``func`` check at SS, TT and FF (setup +22.9 ps, hold
+22.4 ps at SS and +6.8 ps at FF). ``shift`` still failed on 19 lane inputs and four reset
synchronizer flops, from the inverters on ``scan_clk`` that final-2 describes:

.. code-block:: text

   hold/shift/SS fail -0.1611 ns (at least 0), lane0_data[43] to
     g_lane[0].u_lane_rx.capture_data[43]$_DFF_P_/D; 19 of 59754 endpoints miss
   removal/shift/SS fail -0.025275 ns (at least 0), lane0_rst_n to
     g_lane[0].u_lane_rx.u_rx_reset_sync.stage2_n$_DFF_PN0_/RESETN; 4 of 10 endpoints miss

Three macros lagged their input registers by 29 to 57 ps. They were the ones with no net of the
tree that arrives early enough within 40 um, so the reach now doubles, up to four times, while no
net comes within 10 ps of the target.

=======  =========  ========  ===============  ============  ================
run      setup ps   hold ps   core insertion   core spread   shift hold ps
=======  =========  ========  ===============  ============  ================
final-2  +28.8      +22.2     409.2            82.5          -259.6
final-3  +22.9      +22.4     336.8            30.5          -161.1
=======  =========  ========  ===============  ============  ================

Setup and hold are sign-off's at SS in ``func``, insertion and spread the flow's, in ps.
