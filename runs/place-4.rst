place-4: M5 straps clear of the macro rail ends
===============================================

In place-3 the power grid left 220 vias out, all on one M5 strap that ended on the last 0.05 um of
an array macro's M4 supply rails:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M4 and M5 at (148.3920, 101.1120) - (148.4320, 101.2080) on VDD

An M5 offset of 1.0 um in place of 0.3 um keeps every strap clear of the rail ends, and the grid
now makes every via. The placement moved with the strap positions, and the setup target at
placement (-35 ps) is still met.

.. code-block:: text

   core_clk wns    -13.1 ps  tns     -194.2 ps  failing ends 44
   rx_clk0  wns    445.0 ps  tns        0.0 ps  failing ends 0
   rx_clk3  wns    458.0 ps  tns        0.0 ps  failing ends 0
   The design will route. The tightest area, (127.7, 176.7) (130.0, 179.0) um, asks for 107% of what
   detailed routing fills with ease; 0% of the die asks for over 100%

==================  ========  ========  ============  ============
run                 WNS ps    TNS ps    failing ends  missing vias
==================  ========  ========  ============  ============
place-3             -16.4     -674.4    146           220
place-4             -13.1     -194.2    44            0
==================  ========  ========  ============  ============

Every failing end is still a bit of ``u_reorder.u_streamer.ret_data`` behind ``ret_ready`` (place-3
gives the cause). The picture (place-4.png) shows the cell density over the macros. The region east
of the reorder array, south of the descriptor macros, is nearly empty, since the tracker, splitter
and request decoder were drawn north towards the lanes. Hold, the clock tree and routing were not
run.
