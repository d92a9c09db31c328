final-5: scan clock evened out across roots
===========================================

This run padded the ``scan_clk`` line of every root so that, in ``shift``, the registers of all
five roots were clocked on the mean with those of the latest root. The ``shift`` stage measured the
means on global routes before the padding:

.. code-block:: text

   rx_clk0 in shift: mean 476.6 ps against 500.5 ps, 1 delay buffers
   rx_clk1 in shift: mean 500.5 ps against 500.5 ps, 0 delay buffers
   rx_clk2 in shift: mean 425.7 ps against 500.5 ps, 3 delay buffers
   rx_clk3 in shift: mean 461.4 ps against 500.5 ps, 2 delay buffers
   core_clk in shift: mean 378.7 ps against 500.5 ps, 5 delay buffers

The routed design met setup and hold in ``func`` without an ECO (+8.7 ps and +5.4 ps on the
flow's extraction), and sign-off passed every ``func`` check again. In ``shift`` it failed on more
ends than final-4:

.. code-block:: text

   hold/shift/SS fail -0.060385 ns (at least 0), g_lane[1].u_lane_rx.g_entry[1].stored[101]$_DFF_P_/QN
     to g_lane[1].u_lane_rx.beat[101]$_DFFE_PP_/D; 421 of 55490 endpoints miss
   hold/shift/FF fail -0.058653 ns (at least 0), g_lane[1].u_lane_rx.g_entry[1].stored[101]$_DFF_P_/QN
     to g_lane[1].u_lane_rx.beat[101]$_DFFE_PP_/D; 621 of 55490 endpoints miss

The paths that cross between roots run mostly from a lane to the core: the fifo read into the
core's ``beat`` register and the write pointer into its synchronizer. Delaying the core's root by
five buffers took hold margin from all of them, more than the shift stage's repair, which ended at
-0.8 ps, could restore. The padding was taken out again. Instead, a second ECO stage now reads the
``shift`` constraints on the routed design, repairs hold on extracted wires and routes the change,
ahead of the ``func`` ECO.

=======  ===============  ===============  ================================
run      shift hold SS    shift hold FF    shift ends missing hold (FF)
=======  ===============  ===============  ================================
final-4  -2.7 ps          -24.2 ps         11
final-5  -60.4 ps         -58.7 ps         621
=======  ===============  ===============  ================================

The clock targets were met as in final-4 (core 305.2 to 360.2 ps at SS, spread 55.0 ps; every
capture bank at most 123.7 ps, spread at most 3.9 ps).
