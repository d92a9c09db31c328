cts-1: first clock trees
========================

This run built the first trees on the place-4 netlist (87,507 cells). The core clock went from its
root multiplexer over one unbuffered trunk to a centre buffer, then over two levels of four-way
branches to sixteen taps, whose own trees the tree builder made. The lanes' fifo entries got trees
from the tree builder behind their clock gates, and each macro clock pin was joined to the net one
buffer above the leaf nets of its input registers. Timing repair then ran at SS and FF.

.. code-block:: text

   Clock core_clk
     335.4         network latency u_rebuild.g_store[1].u_store.u_macro/clk
             863.5 network latency u_reorder.group_bank[1].slice_bank[0].u_data.u_macro/clk
   Clock rx_clk2
      84.4         network latency g_lane[2].u_lane_rx.capture_data[26]$_DFF_P_/CLK
             477.3 network latency g_lane[2].u_lane_rx.g_entry[12].stored[11]$_DFF_P_/CLK

Three faults showed in the clock paths. Eight macros of a slice hung on one leaf-parent net far
from them, with 127 fF and 936 ps of slew at their pins. The trunk ran 214 um unbuffered, with
84 ps of wire delay and 256 ps of slew at the centre. The fifo entries were clocked 260 to 390 ps
after the capture bank, since the tree builder put four levels behind each clock gate, so every
capture-to-fifo path missed hold and hold repair stopped at its buffer limit after 22,048 buffers.

The trunk and branches became lines of buffers at most 150 um apart, routed at twice the width.
Each macro got a buffer of its own beside its clock pin, fed from a nearby net of the register
tree. Behind each fifo clock gate a driver and four leaf buffers replaced the built tree. Clock
buffers became SLVT, and tap delays were judged on global routes, which price the trunks well above
the placement estimate.

=======  ==========  =========  ==========  ========  ===============
run      WNS ps      TNS ps     hold ps     area um2  hold buffers
=======  ==========  =========  ==========  ========  ===============
cts-1    -73.1       -48,072.9  -11.7       48,822    22,048 (limit)
=======  ==========  =========  ==========  ========  ===============

Routing was not run on this tree.
