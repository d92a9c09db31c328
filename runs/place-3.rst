place-3: second repair round and return pins
============================================

This run placed the netlist of 87,507 cells and 27,615 registers. A second round of setup repair
follows legalization, and ``ret_valid``, ``ret_ready`` and ``ret_tag`` now sit in the middle of the
return pins, between ``ret_data[256]`` and ``ret_data[255]``. The setup target at placement
(-35 ps at SS with 5% OCV and the macros' 10% derate) is met, and every lane clock has over 430 ps
of slack.

.. code-block:: text

   core_clk wns    -16.4 ps  tns     -674.4 ps  failing ends 146
   rx_clk0  wns    445.0 ps  tns        0.0 ps  failing ends 0
   rx_clk1  wns    434.0 ps  tns        0.0 ps  failing ends 0
   rx_clk2  wns    451.7 ps  tns        0.0 ps  failing ends 0
   rx_clk3  wns    458.0 ps  tns        0.0 ps  failing ends 0
   The design will route. The tightest area, (127.7, 175.6) (130.0, 177.8) um, asks for 108% of what
   detailed routing fills with ease; 0% of the die asks for over 100%

Every failing end is a bit of the return register ``u_reorder.u_streamer.ret_data``, from
``ret_ready``. The port's 280 ps of outside delay leaves 365 ps, and the enable takes 250 ps to
reach the farthest of the 146 failing bits over 173 um, before two ``OA332`` stages of the
register's next-value select. A return stage whose data enables depend only on registered state
would remove the path, which is a change to the streamer.

=============  =============  ==========  ===========  ============
run            netlist cells  WNS ps      TNS ps       failing ends
=============  =============  ==========  ===========  ============
place-1        88,223         -388.8      -146,179.8   3,616
place-2        88,223         -101.4      -2,719.1     347
place-3        87,507         -16.4       -674.4       146
=============  =============  ==========  ===========  ============

Hold, the clock tree and routing were not run.
