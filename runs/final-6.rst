final-6: hold in shift repaired on the routed design
====================================================

This run is final-4 with the ``shift`` ECO stage added after routing. On the extracted design
with the ``shift`` constraints, 110 ends missed hold by up to 28.2 ps. The stage repaired them with
314 delay cells and routed the change clean:

.. code-block:: text

   worst slack min -28.20
   failing hold ends in shift on the routed design: 110
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack min 9.64

Those cells took setup slack in ``func`` from 594 ends, by up to 50.9 ps, since several of them
sit on nets that also feed core paths. The ``func`` ECO that follows repaired them with the
changed nets routed again:

.. code-block:: text

   worst slack max -50.92
   failing ends on the routed design: setup 594, hold 0
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 0.48
   worst slack min 9.64

Sign-off passed ``slack`` and ``electrical`` on this design, in both modes at SS, TT and FF:

============  ============  ============  ============  ============
corner        func setup    func hold     shift setup   shift hold
============  ============  ============  ============  ============
SS            +18.0 ps      +23.9 ps      +3,134.0 ps   +23.9 ps
TT            +61.1 ps      +12.9 ps      +3,295.0 ps   +12.9 ps
FF            +82.3 ps      +7.4 ps       +3,384.9 ps   +6.5 ps
============  ============  ============  ============  ============

The clock trees are those of final-4, and meet the same figures (core 303.5 to 358.4 ps at SS,
spread 54.9 ps; capture banks at most 124.6 ps, spread at most 4.4 ps). The design has 16 chains
of 1,635 or 1,636 registers and four lockup latches (``DLLx1_ASAP7_75t_L``), 16,613 core and
4 x 2,396 lane clock pins, and about 28,000 hold delay cells. The other sign-off groups, among
them DRC, LVS, the power grid and crossings, were not run on it.

The picture (final-6.png) shows the clock wires over the macros, with the four capture bands at
the top of the west edge.
