final-40: the whole block with the lane fault counts, the flush sequence mend and the reset window
==================================================================================================

final-40 is a new layout of the whole block from the RTL with ECO 1's lane fault counts folded
in and the flush sequence mended (it steps when a flush leaves the command port, and no reset
clears it), under functional constraints that set the timer's clear and preset arcs, so that the
core reset's assertion is timed through its synchronizer's clear to the gates of ``req_ready``,
``cmd_valid`` and ``ret_valid``. Settings, floorplan, tree and margins are release 1.2's. Each
trial ran ``make final`` at 8 threads, about 13 minutes from synthesis to the GDS. Slacks are the
flow's on the extracted wires, at SS for setup and the worse of SS and FF for hold.

=====  ==================  ==================  ==================  ==========================
trial  func setup (ps)     func hold (ps)      shift hold (ps)     worst reset path (ps)
=====  ==================  ==================  ==================  ==========================
a      -86.7               +3.2                not reported        -86.7 to ``req_ready``
b      +0.03               +3.1                +3.1                +41.6 to ``cmd_valid``
=====  ==================  ==================  ==================  ==========================

a. With the clear arcs on, the only misses were the core reset's: -86.7 ps to ``req_ready``,
   -85.1 ps to ``cmd_valid``, -68.9 ps to ``ret_valid`` and -47.5 ps into core registers that the
   reset clears through their D logic (``u_rebuild.slot_joins[23]``). Every other core path met,
   the worst by +2.5 ps. Of the 471.1 ps to ``req_ready``, 190 ps lay between the port and the
   synchronizer's clear pin, 147 ps of it in four hold cells (one an HB4xp67 of 88.4 ps). A
   shift session on the same layout showed their cause: the removal check at the synchronizers'
   clear pins against ``scan_clk``, which passed with 10.6 ps only thanks to them. In shift,
   ``scan_mode`` bypasses every reset synchronizer, so that check has no meaning there, and
   the shift constraints now leave it out.
b. Without those cells the three paths met with 44.3, 41.6 and 94.5 ps at SS (below), and the
   D-logic ends with the rest. The worst func end became the lane 3 FIFO read into
   ``g_lane[3].u_lane_rx.beat[99]`` at +0.03 ps, which carries two hold cells (79.5 ps) that the
   shift ECO put on it for hold in shift. ``signoff run signoff/cre.toml --only slack,electrical``
   on this layout::

     PASS  electrical   13 of 13 items passed, 653 s
     PASS  slack        42 of 42 items passed, 655 s
     figures: period_ns=0.6944 setup_slack_ns=0.000435 hold_slack_ns=0.002755

final-40 is trial b rebuilt by ``make final`` from the committed files, whose constraints and RTL
differ from trial b's only in comments: ``final.def`` sha256 ``26cfb806...``, equal to trial
b's. The final reports now come from one session a mode, and ``reset_window.rpt`` gives the core
reset's paths to the port gates::

  req_ready  slow  arrival  340.1 ps  required  384.4 ps  slack   44.3 ps
  req_ready  fast  arrival  208.3 ps  required  384.4 ps  slack  176.1 ps
  cmd_valid  slow  arrival  322.8 ps  required  364.4 ps  slack   41.6 ps
  cmd_valid  fast  arrival  197.6 ps  required  364.4 ps  slack  166.8 ps
  ret_valid  slow  arrival  319.9 ps  required  414.4 ps  slack   94.5 ps
  ret_valid  fast  arrival  191.2 ps  required  414.4 ps  slack  223.2 ps

The router's markers were zero in all four passes that shape the layout (routing, the shift ECO,
the func ECO and the last shift hold pass, which found hold ends and routed). Global routing left
960 tracks over the adjusted capacity on 956 gcell edges, all with free tracks (536 on final-39),
and the congestion map's worst gcell reads 104%.

Against release 1.2's layout, from the flow's reports and the project's checks:

=======================================  ==================  ==================
figure                                   final-39            final-40
=======================================  ==================  ==================
cells, no fill or taps                   79,403              81,768
synthesis logic                          65,790              67,850
hold repair cells (``hold-classes``)     1,189 (1.5%)        1,502 (1.8%)
repair buffers, port buffers             6,127, 1,239        6,141, 1,239
clock gates                              1,040               1,096
design area (utilization)                44,517 um2 (63%)    44,771 um2 (64%)
SLVT share                               20.1%               18.8%
core insertion, skew at SS               369.2 ps, 45.1 ps   380.1 ps, 37.0 ps
lane skew span, worst at SS              11.0 ps             11.0 ps
capture insertion, latest at SS          131.2 ps            129.8 ps
macro lead at FF                         34.1 to 66.1 ps     44.2 to 66.8 ps
=======================================  ==================  ==================

The lane table fails on one figure: the core registers' latest clock arrival at SS is 380.05 ps,
against the specification's 380 ps, on three registers of the reorder buffer's descriptors
(``u_reorder.slot_descriptor[13]``, ``[16]`` and ``slot_block[11]``), which hang two leaf
levels below tap ``core_clock_tap_1_0_0``. The skew among the core registers (37.0 ps) is within
its 60 ps. The miss is listed in ``signoff/pending``, and no change to the tree was tried.

.. image:: final-40.png
