place-2: one round of setup repair
==================================

Setup repair after design repair reached -24.8 ps on its own estimate, but legalization then moved
cells of the repaired paths, and the placed design read -101.4 ps.

.. code-block:: text

   final |    3414 |   39233 |     2703 |      0 |   170 |    +0.0% |  -24.849 |    -2234.2 |    341
   clock core_clk wns   -101.4 ps  tns    -2719.1 ps  failing ends 347

The worst path went from ``u_reorder.u_streamer.ack_count[2]`` to ``ack_count[1]`` through a
``FAx1`` that drove 306 um of wire at 200 ps of slew. Next came ``ret_ready`` into the return
register at -61.0 ps. A second round of repair after legalization follows, and the return interface's
valid, ready and tag pins are moved from the north end of the return pins to their middle, which
halves the wire from ``ret_ready`` to the farthest return register.

=============  ==========  ===========  ============
run            WNS ps      TNS ps       failing ends
=============  ==========  ===========  ============
place-1        -388.8      -146,179.8   3,616
place-2        -101.4      -2,719.1     347
=============  ==========  ===========  ============
