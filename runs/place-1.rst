place-1: first placement
========================

The first placement of the full netlist (88,223 cells, 27,587 registers) ran timing-driven global
placement, design repair and detailed placement, with no setup repair. The floorplan came out at
245.6 x 294.6 um of core (62.0% utilization, west edge to depth 1.20) and the design routed in the
router's estimate.

.. code-block:: text

   clock core_clk wns   -388.8 ps  tns  -146179.8 ps  failing ends 3616
   clock rx_clk0  wns    448.7 ps  tns        0.0 ps  failing ends 0
   The design will route. The tightest area ... asks for 106% of what detailed routing fills with ease

The worst registers, from the list of failing paths:

=========================================  ============================  ========  ====  =========
end register                               start                         slack ps  ends  wire ps
=========================================  ============================  ========  ====  =========
``u_reorder.u_streamer.ack_count``         ``ack_read_pointer[0]``       -388.8       3  453.9
``ret_data`` (ports)                       ``u_streamer.ret_data[193]``  -308.0      52  328.2
``u_reorder.u_streamer.ret_data``          ``ret_ready``                 -274.9     503  143.5
``u_reorder.group_wdata``                  ``g_lane[0] slot_index``      -129.2    1848  185.1
=========================================  ============================  ========  ====  =========

Three kinds of path miss. The streamer's acknowledgement count runs through 14 gates, a full adder
among them, whose cells the placer spread over 280 um of wire. The return register takes
``ret_ready`` from its pin 280 ps into the cycle and fans it out to over 500 enables. The lane
assemblers' slot selects fan out to every group's write data register. None of them had been sized
or buffered for setup, so the next run repairs setup after design repair.
