final-7: netlist names, chain membership and scan_out in func
=============================================================

This run is final-6 rerun from the netlist with three faults of its final netlist mended. The netlist
reader of the sign-off refused it:

.. code-block:: text

   final.v:123443: ERROR: Cannot add cell `\_028851__driver' because a signal with the same name
   was already created at final.v:28927.7-28927.22!

The clock tree stage named each buffer it added after the net it drives, so 451 buffers shared a
name with a net. The same names left those 451 nets without parasitics in the sign-off's timing. A
buffer now takes its net's name with the suffix ``_buffer``, and the final stage renames any instance
that still shares a net's name before the netlist is written (none in this run).

Eight scan flops were on no chain, the two-flop synchronizers that carry each lane's reset into the
core clock (``u_lane_reset_sync``). The stitch stage left out every name with ``reset_sync`` in it.
The reset synchronizers proper keep their asynchronous flops, which have no scan twin, so the name
filter was dropped and the chains take every scan flop. No chain ends on a synchronizer's first
stage.

In func mode 14 of the 16 ``scan_out`` bits were unknown after reset, since most chains end on a data
register without a reset. Each bit now leaves through an AND2 with ``scan_mode``, so it is low
whenever ``scan_mode`` is low and follows the chain end in shift.

========================  ==================  ==================
measure                   final-6             final-7
========================  ==================  ==================
registers on chains       26,175              26,183
chain length              1,635 or 1,636      1,636 or 1,637
unknown scan_out bits     14                  0
instance and net names    451 shared          none shared
shift hold ends repaired  110 (-28.2 ps)      2 (-2.8 ps)
func ends repaired        594 (-50.9 ps)      none
WNS, flow extraction      +0.5 ps             +1.4 ps
hold, flow extraction     +9.6 ps             +8.8 ps
global route overflow     167 tracks          154 tracks
area                      47,156 um2 (67%)    47,051 um2 (67%)
========================  ==================  ==================

Sign-off passed ``slack`` and ``electrical`` on this design, in both modes at SS, TT and FF. The
final-6 figures were read with the 451 clock nets unextracted and are not repeated here.

============  ============  ============  ============  ============
corner        func setup    func hold     shift setup   shift hold
============  ============  ============  ============  ============
SS            +2.0 ps       +25.9 ps      +3,189.4 ps   +25.9 ps
TT            +46.6 ps      +16.0 ps      +3,329.7 ps   +16.0 ps
FF            +69.9 ps      +7.9 ps       +3,408.4 ps   +7.9 ps
============  ============  ============  ============  ============

The worst setup path at SS runs to an output port, with little to spare:

.. code-block:: text

   output_setup/func/SS 0.001966 ns (at least 0), g_lane[3].u_lane_rx.credit_inverted[0]$_DFFE_PP_/QN
     to lane3_credit[0]
   setup/func/SS 0.017184 ns (at least 0), g_lane[1].u_lane_rx.line_index[1]$_DFFE_PP_/QN
     to u_reorder.group_wdata[410]$_DFFE_PP_/D

The other sign-off groups were not run on this design.

The clock trees came out as in final-6 (core 307.1 to 358.2 ps at SS, spread 51.1 ps; every capture
bank at most 124.2 ps, spread at most 4.1 ps). Yosys reads the new ``final.v``, and the reset check of
the final netlist passes with every control output and ``scan_out`` at 0 after reset. The scan shift
check traces each chain back from ``scan_out`` through buffers and inverters only, so it stops at the
new AND2 and fails on every chain until it passes that gate. The picture is much as final-6's and was
not kept.

A whole run from the netlist to the GDS took 9 minutes on 8 threads (peak 3.2 GB): 3 for the clock
trees, 2 for the GDS merge and under 1.5 for any other stage.
