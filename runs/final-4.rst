final-4: capture banks by their pins
====================================

This run held each lane's capture registers to an 8 um band along the west edge beside the lane's
pins, and ran ``scan_clk`` to the root multiplexers over lines of its own. The router finished
clean, the extracted design missed setup on four ends by up to 4.7 ps, and the ECO stage closed
them:

.. code-block:: text

   worst slack max -4.70
   tns max -11.01
   failing ends on the routed design: setup 4, hold 0
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 3.47
   worst slack min 9.64

Every clock target that the flow measures is met at both corners (late arrival at each register
clock pin, ``final/arrivals.rpt``; the FF figures come from the same report in a session with only
the FF corner loaded):

==============================  ==============  ==============  =========
clock                           SS ps           FF ps           limit ps
==============================  ==============  ==============  =========
core_clk, latest register       358.4           259.2           380
core_clk, register spread       54.9            48.0            60
rx_clk0 capture bank, latest    124.1           75.7            150
rx_clk0 capture bank, spread    3.8             3.9             25
rx_clk1 capture bank, latest    124.6           76.2            150
rx_clk1 capture bank, spread    4.4             4.5             25
rx_clk2 capture bank, latest    120.0           72.8            150
rx_clk2 capture bank, spread    1.5             1.4             25
rx_clk3 capture bank, latest    120.9           73.7            150
rx_clk3 capture bank, spread    2.3             2.5             25
macro lead, least to most       -28.5 to 42.2   -33.6 to 30.1   --
==============================  ==============  ==============  =========

Sign-off passed ``electrical`` and every ``func`` check (setup +23.5 ps and hold +23.9 ps at SS,
hold +7.4 ps at FF). In ``shift``, hold failed on a few paths from a lane's write pointer into the
core's synchronizers, which cross from a lane root to the core root:

.. code-block:: text

   hold/shift/SS fail -0.002656 ns (at least 0), g_lane[1].u_lane_rx.write_gray[1]$_DFFE_PP_/QN to
     g_lane[1].u_lane_rx.u_write_sync.stage1[1]$_DFF_P_/D; 2 of 55490 endpoints miss
   hold/shift/FF fail -0.024193 ns (at least 0), g_lane[0].u_lane_rx.write_gray[2]$_DFFE_PP_/QN to
     g_lane[0].u_lane_rx.u_write_sync.stage1[2]$_DFF_P_/D; 11 of 55490 endpoints miss

The ``shift`` stage had met hold on them (+9.6 ps), and the later repairs in ``func`` took it back.
In shift the lanes' registers were clocked 50 to 120 ps after the core's, on the mean, since their
``scan_clk`` lines are longer. The ``shift`` stage now first pads every root's line so that the
mean arrivals of all roots agree, which removes most of that skew from the crossings.

Most added cells are hold delay cells: 17,590 at the tree, 5,845 in ``shift`` and
3,921 at global routing. The capture-to-fifo paths take most of them, because the fifo's registers
sit behind clock gates and are clocked up to 170 ps after the capture bank.
