final-10: chains by clock gate, and taps for the core port registers
====================================================================

Two changes to final-9, on the same netlist.

The chain order groups each clock root's scan flops by the net at their clock pin before the walk by
location, so that each lane fifo entry (140 flops behind one gate) forms one run of its chain. The
chains still hold 1,637 or 1,638 flops each and change root only where one root's flops end.

The 727 registers on the core's port paths (found by tracing from every port but the clocks, resets
and scan ports) get sixteen clock taps of their own, reached by lines from the nearest branch point
and padded with the core taps. In signoff-2 the ``ret_data`` registers lay up to 44.4 ps from the core
clock's mean against 34.7 ps allowed.

=============================  ============  ============
measure                        final-9       final-10
=============================  ============  ============
hold delay cells               24,875        15,652
WNS, flow extraction           +1.43 ps      +3.20 ps
hold, flow extraction          +8.78 ps      +8.92 ps
core registers at SS           301.4-367.7   323.0-374.9
core spread                    66.3 ps       51.8 ps
port registers from the mean   --            13.8 ps at most
area                           47,000 um2    46,472 um2
=============================  ============  ============

The port figure is the arrival midway between the early and late edge at SS, as sign-off reads it,
from a timer session on the routed layout: the port registers lie 299.6 to 321.0 ps against a mean of
313.4 ps. The lane capture banks are still 80 to 113 ps from their lanes' means, since the fifo
registers behind the entry gates set those means. The routed netlist was proved equal to the RTL with
``scan_en`` and ``scan_mode`` held low, and the scan shift passed on every chain.
