final-41: the core taps balanced on their latest register, and the root multiplexers' selects
=============================================================================================

final-41 is a new layout of the whole block from final-40's RTL and constraints, with two changes
to the clock trees (``flow/clock.tcl``, commit 4dd3271), and views whose timing models are written
with the sign-off's timing of joint inputs (commit 5c06198). One run of ``make final`` at 8
threads, 12 minutes from the floorplan to the GDS; its floorplan and placement are final-40's
(``place.def`` equal). Slacks are the flow's on the extracted wires, at SS for setup and the worse
of SS and FF for hold.

=====  ==================  ==================  ==================  ==========================
trial  func setup (ps)     func hold (ps)      shift hold (ps)     router markers
=====  ==================  ==================  ==================  ==========================
a      +13.76              +3.17               +2.24               0 in all four passes
=====  ==================  ==================  ==================  ==========================

The changes:

1. Core taps. The balance pads each core tap until its latest register, not the middle of its
   registers, is at or below the latest register of the slowest tap. On final-40 tap
   ``core_clock_tap_1_0_0`` had been padded to put its middle at the target, its tree spread over
   19 ps at SS (three reorder registers sat on a leaf driven by another leaf, 11.2 ps of wire
   between the two), and its latest registers set the core insertion at 380.05 ps against 380.
   The tree stage now prints the taps' latest registers after the balance: 333.5 to 361.4 ps on
   the flow's estimate.
2. Root multiplexer selects. Each root multiplexer's select gets a BUFx4 beside it, which drives
   the select pin and the select inverter, moved beside the multiplexer and sized to INVx3. On
   final-40 the lanes' selects came over one net along the west edge at 189 ps of slew, and their
   INVx1 inverters gave 105 ps. The sign-off's timer gives a gate's output the slew of its slowest
   input edge, static or not, so flat timing (``sta``, as the sign-off reads it) put 26.4 ps of
   slew on the lane roots, against about 19 ps from the clock and scan clock inputs, which is what
   the layout tool and the models read; the lanes' hold figures were 1.5 ps off the models. On
   final-41, in flat timing at SS, the selects reach the lane roots at 24.4 to 24.6 ps and the
   inverters' outputs at 10.7 to 10.9 ps, and the lane roots' outputs have 19.2 to 19.3 ps of slew.

``signoff run signoff/cre.toml --only slack,electrical`` on this layout::

  PASS  electrical   13 of 13 items passed, 596 s
  PASS  slack        42 of 42 items passed, 598 s
  figures: period_ns=0.6944 setup_slack_ns=0.013761 hold_slack_ns=0.003122

``reset_window.rpt`` of the final reports gives the core reset's paths to the port gates::

  req_ready  slow  arrival  341.4 ps  required  384.4 ps  slack   43.0 ps
  req_ready  fast  arrival  212.1 ps  required  384.4 ps  slack  172.3 ps
  cmd_valid  slow  arrival  329.9 ps  required  364.4 ps  slack   34.5 ps
  cmd_valid  fast  arrival  205.7 ps  required  364.4 ps  slack  158.7 ps
  ret_valid  slow  arrival  331.9 ps  required  414.4 ps  slack   82.5 ps
  ret_valid  fast  arrival  198.7 ps  required  414.4 ps  slack  215.7 ps

Global routing left 1,143 tracks over the adjusted capacity on 1,133 gcell edges, all with free
tracks (960 on final-40), and the congestion map's worst gcell reads 104%, with 88 gcells over
capacity.

Against final-40, from the flow's reports and the project's checks:

=======================================  ==================  ==================
figure                                   final-40            final-41
=======================================  ==================  ==================
cells, no fill or taps                   81,768              81,774
hold repair cells (``hold-classes``)     1,502 (1.8%)        1,579 (1.9%)
repair buffers, port buffers             6,141, 1,239        6,101, 1,239
clock gates                              1,096               1,096
design area (utilization)                44,771 um2 (64%)    44,752 um2 (64%)
SLVT share                               18.8%               18.8%
core insertion, skew at SS               380.1 ps, 37.0 ps   361.7 ps, 40.2 ps
core insertion, skew at FF               278.4 ps, 36.3 ps   257.2 ps, 30.9 ps
lane skew span, worst at SS              11.0 ps             12.2 ps
capture insertion, latest at SS          129.8 ps            129.2 ps
macro lead at FF                         44.2 to 66.8 ps     24.4 to 58.8 ps
mean core arrival (models), SS and FF    330.6, 238.4 ps     314.4, 224.9 ps
=======================================  ==================  ==================

The core insertion and skew are ``scripts/lane_table``'s, at SS with the 5% late derate. The
macro lead is from the final reports' ``arrivals.rpt``; it spreads about the 44 ps aim, with no
delay cell on any macro input (3,148 input pins checked in flat timing), and the flow's setup
into the macros keeps 94.0 ps or more at SS.

Timing models
-------------

``make view-timing`` on final-41's views, written with the sign-off's timing of joint inputs:
every group of both modes at both corners is within 1 ps or 1% of flat timing except the shift
setup of three lane resets::

  shift ss  lane0_rst_n     setup      scan_clk       1     555.8     550.2   -5.61   5.56     5.61  MISS
  shift ss  lane1_rst_n     setup      scan_clk       1     527.1     521.2   -5.88   5.27     5.88  MISS
  shift ss  lane3_rst_n     setup      scan_clk       1     530.0     524.3   -5.74   5.30     5.74  MISS
  shift ff  lane0_rst_n     setup      scan_clk       1     273.5     270.6   -2.88   2.74     2.88  MISS
  shift ff  lane1_rst_n     setup      scan_clk       1     262.1     259.0   -3.15   2.62     3.15  MISS
  shift ff  lane3_rst_n     setup      scan_clk       1     259.0     256.0   -2.96   2.59     2.96  MISS

In the model writer's own session at SS, the worst path from ``lane0_rst_n`` (555.74 ps, into
``u_reorder.walk_remaining[6]``'s D pin) passes a full adder's CON-to-SN arc, from one output of
the cell to another; the worst path without such an arc gives 550.23 ps, the model's figure. The
model writer leaves these arcs out. The miss is listed in ``signoff/pending``. On final-40's views
the same groups were within 0.5 ps, because their worst paths did not pass such an arc.

The models of final-40's routed database, written again with the sign-off's timing of joint
inputs, had already brought every ``cmd_ready`` and ``ret_ready`` group within the limit: the
layout tool had timed the A1 and B1 inputs of an AO33 that both carry ``cmd_ready`` as switching
together, 6.4 ps slower than the sign-off's timer reads them.

.. image:: final-41.png

.. image:: final-41-congestion.png
