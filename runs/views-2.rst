views-2: the hand-off views of ECO 1, and the ready inputs' models
=================================================================

``make eco-views`` built the views of eco1-1 trial l into ``build/eco1/views`` by release 1.2's
rules, one mode and corner a session, and ``make eco-views-copy`` committed the LEF, netlist,
Liberty models and integration constraints in ``views/eco1``. The pin order file is release 1.2's.
``make eco-checks`` ran ``view_pins`` (pass) and ``view_timing`` with the ECO's own list of open
items, ``eco/pending``.

View timing
-----------

200 of 204 group figures agree with flat timing. Against release 1.2's views (final-39b, 196 of
204), the two backpressure inputs read::

  mode  crn group       figure   flat     model    diff   (ps)
  func  ss  ret_ready   setup    18.0     21.8     3.72   release 1.2
  func  ss  ret_ready   setup    24.7     24.6    -0.11   ECO 1
  func  ff  ret_ready   setup   -29.7    -27.4     2.31   release 1.2
  func  ff  ret_ready   setup   -27.2    -27.1     0.10   ECO 1
  func  ss  cmd_ready   hold    231.7    244.1    12.41   release 1.2
  func  ss  cmd_ready   hold    232.4    244.7    12.38   ECO 1

The optimistic miss (``ret_ready`` setup) is gone on the ECO's views, and the pessimistic one
(``cmd_ready`` hold) is unchanged and stays listed.

One attempt at the cause
------------------------

The model's input pin capacitance was compared with the port net that flat timing drives. The
model gives ``ret_ready`` 1.545 fF (rise 1.544, fall 1.545). The port net in the extracted SPEF
is 0.92 fF of wire and 232 ohms to the input buffer (BUFx3_ASAP7_75t_SL), so wire and buffer pin
together come to the model's figure within a few tenths of a femtofarad, and at the SDC's
BUFx4_ASAP7_75t_R driver that difference is far below 0.1 ps. The load that the model shows the
chip is therefore not the cause.

Flat timing of the paths from ``ret_ready`` at SS (the layout tool, the flow's extracted SPEF) found the
worst end at ``u_reorder.u_streamer.ret_data[501]`` on release 1.2 (+19.9 ps, capture clock pin
at 336.7 ps) and at ``u_reorder.u_streamer.outstanding[2]`` on the ECO's layout (+15.6 ps,
337.4 ps), with the next four ends within 8 ps of the worst on both. The miss thus moves with
which of the streamer's ends sets the figure on a layout, as the earlier releases' misses did
(F3 of the design review), and the cause inside the model writer was not found. The view check
judges each layout's views, so release 1.2 keeps its row in ``signoff/pending`` and ECO 1 has
none.
