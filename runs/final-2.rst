final-2: port buffers and hold in shift
=======================================

This run added the port buffers and the hold repair in ``shift``. The ``shift`` stage found a
worst hold slack of -263.9 ps and left -20.7 ps after 8,352 delay cells, and the routed design
again needed no ECO. Sign-off still failed, on fewer ends:

.. code-block:: text

   hold/shift/SS fail -0.25962 ns (at least 0), lane0_sideband[11] to
     g_lane[0].u_lane_rx.capture_sideband[11]$_DFF_P_/D; 347 of 59754 endpoints miss
   removal/shift/SS fail -0.21487 ns (at least 0), lane0_rst_n to
     g_lane[0].u_lane_rx.u_rx_reset_sync.stage1_n$_DFF_PN0_/RESETN; 6 of 10 endpoints miss
   slew/func/SS fail 3 pins over; worst _113075_/A3 0.3274 ns (at most 0.32)
   port_buffers fail 17 ports meet logic with no buffer or pad between

The capture path in ``shift`` shows the cause. ``scan_clk`` reached the lane roots over six
inverters that placement had put on the net while it was timed as data, 380 ps in all, so the
lane registers were clocked 200 ps after the core registers that set the mean arrival against
which the port delays count:

.. code-block:: text

     2   24.5629    0.0566    0.0269    0.0303 ^ input627/Y (BUFx6f_ASAP7_75t_L)
     1   10.5711    0.1248    0.1152    0.1455 v rebuffer1367/Y (INVx1_ASAP7_75t_L)
   ...
     4   16.6532    0.0487    0.0315    0.4129 ^ rebuffer1370/Y (INVx11_ASAP7_75t_L)
     1    2.6733    0.0439    0.0586    0.4716 ^ g_rx_clock[0].u_rx_clock_mux.u_select/Y (AO22x1_ASAP7_75t_L)

The clock tree stage now removes those cells and runs a line of clock buffers from the port's
buffer to each root multiplexer. The 17 ports without a buffer had lost theirs to setup repair,
which may take buffers out: the port buffers are now kept from the repairs.

The core tree was measured on the extracted design by the late arrival at every register clock
pin (``final/arrivals.rpt``):

.. code-block:: text

   core_clk registers        18745 pins    326.7 to   409.2 ps  spread   82.5 ps
   rx_clk3 capture bank        141 pins    112.7 to   142.1 ps  spread   29.4 ps
   macro lead                   44 pins    -25.6 to    56.7 ps  spread   82.3 ps

Both core targets were missed. The taps had been evened out by their latest register, which left
the early registers of each tap early, and the macros had been joined to the register tree before
the taps were evened out, so that a tap's latest sink was often a macro. The taps are now evened
out by the middle of their registers' arrivals, and the macros join afterwards.

=======  =========  ========  =======  ================  ===============  ================
run      setup ps   hold ps   DRC      shift hold ps     core insertion   core spread
=======  =========  ========  =======  ================  ===============  ================
final-1  +31.0      +8.7      0        -147.2            421 ps           --
final-2  +28.8      +22.2     0        -259.6            409 ps           82.5 ps
=======  =========  ========  =======  ================  ===============  ================
