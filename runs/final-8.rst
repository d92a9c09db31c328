final-8: flush sequence netlist, lane fifo clocks
=================================================

This run starts from a new netlist of the RTL with the per-lane flush sequence and the reset bypass
built from kit cells (3b7f2f1), 79,703 cells and 41,069 um2 after synthesis. It also changes the
lane clocks, because the ``clocks`` check of signoff-1 failed on port skew:

.. code-block:: text

   fail port_skew/func/SS/rx_clk0: 0.060549 ns (at most 0.055555), 141 of 141 port registers over
   fail port_skew/func/SS/core_clk: 0.039917 ns (at most 0.03472),
     u_reorder.u_streamer.ret_data[411]$_DFFE_PP_/CLK at 0.2464, mean 0.2065; 8 of 711 over

A lane's mean arrival is set by its 2,240 fifo registers behind the 16 entry clock gates, and the
141 capture registers are the port registers. Those figures were read on final-6, where the nets
from the gates' drivers to their leaves had no parasitics. On final-7 the same registers sit further apart.
The flow's own extraction gives, at SS on the late edge:

.. code-block:: text

   rx_clk1 capture bank  141 pins  120.1 to 124.2 ps
   rx_clk1 registers    2396 pins  120.1 to 278.5 ps  mean 256.4 ps

The routed paths show where the fifo's time goes. The single tap that drove the gates and the 14
other registers carried 65 fF (40 ps), the gate itself (``ICGx1_ASAP7_75t_R``, named by the RTL)
takes about 50 ps, and the wire from a gate's driver to leaves spread over the 70 um of the fifo
took up to 60 ps more.

Changes
-------

- The gates have a tap of their own at the middle of the gates, and the other fifo registers
  another.
- Each gate's driver feeds eight leaf buffers (``lane_gated_leaves``) in place of four.
- The spines and the driver nets behind the gates are routed with the trunk's double width and
  spacing.
- The capture taps are padded to 138 ps (``lane_capture_latency``, 128 before).
- The clock stage prints each lane's capture range and mean arrival, and the final report gives
  the mean of each group.

A step that moved core port registers to the leaf nets nearby whose arrival was closest to the
mean was tried in three clock stage runs and taken out again. It moved 55 to 343 registers, and
in each run the latest port register came out later than before the step (by 5 and 9 ps in the two
runs that printed both).

Results
-------

The figures are the flow's, at SS on the late edge, with the flow's extraction.

========================  ==================  ==================
measure                   final-7             final-8
========================  ==================  ==================
capture bank, per lane    118.3 to 124.2 ps   120.4 to 143.5 ps
capture spread in a lane  at most 4.1 ps      at most 22.1 ps
lane mean arrival         227.1 to 256.4 ps   208.3 to 243.4 ps
latest lane register      288.8 ps            396.2 ps
core registers            307.1 to 358.2 ps   301.4 to 367.7 ps
core mean arrival         321.3 ps            317.0 ps
hold cells, all stages    27,352              26,101
WNS, flow extraction      +1.4 ps             +1.4 ps
hold, flow extraction     +8.8 ps             +8.8 ps
global route overflow     154 tracks          280 tracks
DRC after routing         0                   0
area                      47,051 um2 (67%)    47,000 um2 (67%)
========================  ==================  ==================

The lane fifo did not come closer to the capture bank by a useful amount. Over four clock stage runs
with a driver beside each gate and eight leaves (the gates on the spine itself or on a tap of their
own), the lane means stayed between 214 and 256 ps, about as far apart as two runs of one script, and the gap
between a capture bank and its lane mean is still 85 to 110 ps after routing. The
capture taps were padded with 25 ps buffers, so one tap of rx_clk3 came out a buffer later than
the others (22.1 ps of spread, against 25 ps allowed). The hold cells fell by 5% only. The
capture-to-fifo hold paths still take most of them, 18,581 at the clock stage.

Sign-off ran ``slack`` and ``electrical`` on this design. ``electrical`` passed (13 of 13). ``slack``
failed at SS in ``func`` on 13 ends behind the request port, by 73.8 ps in all, where the flow's own
extraction gave +1.4 ps. Hold and ``shift`` pass at every corner.

.. code-block:: text

   fail setup/func/SS: -0.007793 ns (at least 0), req_valid to u_request.skid_data[7]$_DFFE_PP_/D;
     13 of 81864 endpoints miss, by 0.07379 ns in all
   pass setup/func/TT: 0.089481 ns, req_valid to u_request.skid_data[7]$_DFFE_PP_/D
   pass hold/func/FF: 0.003869 ns, g_lane[3].u_lane_rx.g_entry[14].stored[120]$_DFF_P_/QN
     to g_lane[3].u_lane_rx.g_entry[3].stored[90]$_DFF_P_/SI

The ``clocks`` check was started on this design as well and had not ended when this record was
written. Its timing sessions had written each register's clock arrival (midway between early and
late) at every corner. Read from those, the port registers are still too far from the mean at SS:

=========  =========  ==============  ================  =========
clock      mean       capture bank    furthest from it  allowed
=========  =========  ==============  ================  =========
rx_clk0    212.7 ps   110.5-117.3 ps  102.1 ps          55.6 ps
rx_clk1    196.1 ps   111.0-114.7 ps  85.1 ps           55.6 ps
rx_clk2    189.1 ps   111.2-114.3 ps  77.8 ps           55.6 ps
rx_clk3    223.0 ps   110.6-131.4 ps  112.4 ps          55.6 ps
core_clk   295.4 ps   --              44.4 ps           34.7 ps
=========  =========  ==============  ================  =========

The core row counts the ``ret_data`` registers only (282.4 to 339.8 ps), and the check's own set of
port registers may differ. At TT every clock misses in the same way, and at FF every clock but
rx_clk2 (48.4 ps). The capture banks stay under the 150 ps insertion limit at every corner.

What is open
------------

The request port's 13 setup ends at SS need a repair on the routed design. The flow read its worst
path 9 ps better than sign-off, so the ECO should time with sign-off's parasitics or a larger setup
margin.

The rx port skew is not closed. Closing it takes the fifo's mean to within about 50 ps of a capture
bank held under 150 ps, so about 190 ps on the late edge, against 210 to 245 ps now. The remaining
delay is in the wires behind each gate: a gate at the fifo's west edge drives leaves spread over
70 um of the fifo. A driver moved to the middle of an entry's registers made the gate drive that
wire instead and was worse (lane means 240 to 340 ps). Placing each entry's registers closer
together, or the gates inside the fifo before the tree, is the next step. The capture padding
needs a finer delay cell to keep a lane's taps within a few ps.

The core port skew is also open. The latest core register is 50.7 ps after the core mean on the
late edge (final-7: 36.9 ps).

A whole run from the netlist to the GDS took 6 minutes on 8 threads.
