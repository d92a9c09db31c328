eco-1: repair on the extracted design
=====================================

This run started from a later netlist (16,613 core registers, 26,183 in the chains) and added the
scan clock lines and the wider macro reach. The router finished clean, and the extracted design
missed setup on two ends:

.. code-block:: text

   worst slack max -5.85
   worst slack min 4.07
   tns max -9.27
   failing ends on the routed design: setup 2, hold 0

The ECO stage repaired them on the extracted wires with the changed nets routed again. The router
needed five iterations for the patch, from 12 violations to none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 0.65
   worst slack min 9.02

=============  ==========  ==========  ===========  =====
design         WNS ps      TNS ps      hold ps      DRC
=============  ==========  ==========  ===========  =====
routed         -5.85       -9.27       +4.07        0
after the ECO  +0.65       0.00        +9.02        0
=============  ==========  ==========  ===========  =====

The same run showed the placer pulling 46 of lane 3's capture registers up to 150 um east of the
lane's pins, which put the bank's spread at 63 ps:

.. code-block:: text

   rx_clk3 capture bank        139 pins    114.5 to   177.5 ps  spread   63.0 ps

Placement now holds each lane's capture registers to an 8 um band along the west edge beside the
lane's pins. Sign-off was not run on this design.
