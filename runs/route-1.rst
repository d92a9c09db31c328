route-1: south pins outside the die
===================================

The first detailed route of the place-4 netlist ended with 41 violations after its last
iteration, all of the same kind, one on each south pin:

.. code-block:: text

   violation type: Outside Die
   	srcs: net:core_clk
   	bbox = (194.5800, -0.0050) - (194.5980, 0.0000) on Layer M3
   violation type: Outside Die
   	srcs: net:core_rst_n
   	bbox = (195.8880, -0.0110) - (195.9120, 0.0000) on Layer M5

The south pins lay on the first track of M4 or M6, 12 or 16 nm from the die edge, so the via from
M3 or M5 that reached them put its enclosure a few nanometres outside the die. Each south pin now
reaches from the die edge over the first two tracks of its layer and is centred on the second, so
the router lands its via inside the die. The next route had no violations.

=======  ==========
run      violations
=======  ==========
route-1  41
final-1  0
=======  ==========

Timing was not judged on this route.
