correlation-2: the flow's timer and a sign-off session on the same parasitics
=============================================================================

Since the flow extracts the routed DEF with OpenROAD as the sign-off does, the flow's ``final.spef``
and the sign-off's parasitics come from the same extraction, and what is left between the two is
the timer session. This run timed two routed layouts with both. The first is final-24 and the second
final-26 (``final.def`` with sha256 ``c50eaff8...``, whose final reports read 4.70 ps of setup and
7.48 ps of hold slack).

``make flow-slacks`` (``scripts/flow_slacks.tcl``) loads ``final.odb`` in the router as the final
stage does at its end, with both corners, the SDC, the wire values and ``final.spef`` at each
corner. It then writes the 200 worst ends of setup at slow and of hold at slow and fast for func
and shift. ``make session-correlation`` runs ``scripts/timing_correlation`` on ``final.def`` and
the same ``final.spef``, one corner a session, with the sign-off's Liberty set (RVT, LVT and SLVT
with the edited SEQ copies). Each session also times the flow's ends. The router's sessions match
the final stage's own reports (0.563 ps against 0.56 ps of setup on final-24), took 7 s each and
peaked at 2.0 GB. The four sign-off sessions took 5.5 minutes, two at a time, and peaked at 4.0 GB
each.

Results
-------

Slack in the flow's timer minus slack in the sign-off session, in ps, over the flow's 200 worst
ends. "Shared" counts the ends that are also among the session's own 200 worst.

========  =====  ======  =====  ======  =====  ======  ======  ==========  =============  ======
layout    mode   corner  check  mean    sd     min     max     flow worst  session worst  shared
========  =====  ======  =====  ======  =====  ======  ======  ==========  =============  ======
final-24  func   SS      setup  -9.60   5.06   -21.87  +0.05   +0.56       +0.57          169
final-24  func   SS      hold   -0.00   0.01   -0.07   +0.01   +20.67      +20.67         200
final-24  func   FF      hold   +0.00   0.01   -0.03   +0.05   +7.26       +7.26          200
final-24  shift  SS      setup  -9.38   7.38   -63.57  -2.32   +2964.48    +3028.05       194
final-24  shift  SS      hold   -0.00   0.01   -0.07   +0.01   +20.67      +20.67         200
final-24  shift  FF      hold   +0.00   0.01   -0.03   +0.05   +7.26       +7.26          186
final-26  func   SS      setup  -13.90  8.79   -30.63  +0.22   +4.71       +5.03          133
final-26  func   SS      hold   -0.00   0.01   -0.12   +0.03   +22.52      +22.52         199
final-26  func   FF      hold   +0.00   0.01   -0.05   +0.02   +7.48       +3.11          199
final-26  shift  SS      setup  -10.57  7.11   -63.67  -2.25   +2961.80    +3025.47       193
final-26  shift  SS      hold   +0.04   0.58   -0.12   +8.20   +22.52      +21.73         192
final-26  shift  FF      hold   +0.07   0.67   -0.05   +7.94   +3.52       -4.42          155
========  =====  ======  =====  ======  =====  ======  ======  ==========  =============  ======

Hold agrees within 0.12 ps on almost every end, and setup reads 9 to 14 ps pessimistic. On
final-26, however, one end is missed: the session reads ``u_request.skid_data[14]$_DFFE_PP_/D``
at 3.11 ps of hold in func at FF and at -4.42 ps in shift at FF. The flow's timer reads it at
3.52 ps in shift and above 13.9 ps in func, where it is not among its 200 worst ends, so the ECO
stages leave it alone:

.. code-block:: text

   final-26 shift FF hold: flow worst +3.52, session worst -4.42 (u_request.skid_data[14]$_DFFE_PP_/D)
   final-26 func FF hold: session worst +3.11 on the same end, flow above +13.9

Cause
-----

Most of the gap comes from the reference register of the core interfaces, which the SDC picks
with ``at_mean_arrival`` from the clock arrivals at the time it is read. The final stage reads the
SDC before the parasitics, and the session reads it after them. So they pick different registers.
In func on final-24 the flow's timer picks ``u_reorder.u_streamer.ret_data[215]``, with 354.3 ps
of clock latency, and the session picks ``g_lane[2].u_lane_rx.line_data[278]``, with 343.0 ps.
Every path from a core input then starts 11.3 ps later in the flow. That reads setup worse and
hold better, which is how ``u_request.skid_data[14]``, fed from ``req_data``, lost its hold
violation. With the SPEF read ahead of the SDC (``FLOW_SLACKS_SPEF_FIRST=1``), the flow's timer
reads that end at 3.01 ps in func and -3.17 ps in shift. In shift the two timers pick registers
on different trees even then: ``u_reorder.u_streamer.queue_data[0][101]`` on the core tree, at
339.4 ps, and ``g_lane[1].u_lane_rx.g_entry[3].stored[49]`` behind a lane's entry clock gate, at
395.8 ps. So ``cmd_valid``, ``req_ready`` and ``ret_valid`` read 58 to 64 ps less, at about
2960 ps of slack.

Two smaller effects remain. First, the router's timer adds delay on gate arcs whose inputs switch
together, and the sign-off's does not. On ``_108909_`` (AO32x1) in the path to
``u_reorder.u_streamer.ret_data[415]`` it adds 10.1 ps to the 25.5 ps of the A2 arc, and it
accounts for register ends such as ``u_reorder.group_wdata[651]``, 17.5 ps pessimistic with the
SPEF read first. Second, on the scan lockup latches in shift the router removes less clock
reconvergence pessimism than the sign-off's timer (32.4 ps against 58.5 ps at
``scan_lockup_4_628``), which makes them 17 to 24 ps pessimistic. Both of these are pessimistic
only.

Neither the Liberty copies nor the two corners in one session matter:

========  =====  ======  =====  =======================  =======================  =======================
layout    mode   corner  check  as the final stage       SPEF before the SDC      one corner a session
========  =====  ======  =====  =======================  =======================  =======================
final-24  func   SS      setup  -9.60 (-21.87, +0.05)    -1.54 (-17.49, +1.11)    -9.02 (-21.26, +0.05)
final-24  shift  SS      setup  -9.38 (-63.57, -2.32)    -0.64 (-58.28, +2.90)    -9.38 (-63.57, -2.32)
final-26  func   SS      setup  -13.90 (-30.63, +0.22)   -2.06 (-15.79, +0.97)    -13.90 (-30.63, +0.22)
final-26  shift  SS      hold   +0.04 (-0.12, +8.20)     -0.13 (-4.02, +1.57)     +0.04 (-0.12, +8.20)
final-26  shift  FF      hold   +0.07 (-0.05, +7.94)     +0.10 (-1.50, +1.43)     +0.05 (-0.05, +9.60)
========  =====  ======  =====  =======================  =======================  =======================

The figures are the mean and, in brackets, the minimum and maximum of flow minus session, in ps.
The SPEF-first runs pick other worst ends, and they compare over those that the session also timed
(176 to 200 of 200). When one corner is timed alone, the flow's ends change only in func at FF,
where ``u_request.skid_data[14]`` moves into the 200 worst at 13.55 ps, 10.4 ps above the
session. A session with the kit's SEQ files in place of the sign-off's copies reads the same
slack as with the copies on every func end of final-24, and 0.03 ps less on shift setup. In shift
it leaves 3 setup ends, 11 hold ends at SS and 38 at FF without a clock, all of them registers
behind the lane entry clock gates, which the router's timer clocks with the same files.

Margins
-------

As the flow runs now, its timer is at most 0.22 ps optimistic on setup. On hold it agrees within
0.12 ps, except on the core input ends, where it is up to 10.4 ps optimistic. The cure is to read
the SDC again in the ECO stages once ``extract_wires`` has read the parasitics. In the router's
session that leaves setup at most 1.1 ps optimistic in func and hold at most 2.3 ps (at SS, on
``u_request.skid_data[14]``) and 1.4 ps (at FF). The two timers still pick different registers
then, as on final-24 in func, with 342.1 ps of latency against 343.0 ps. With that change, the ECO stages can repair setup to 2 ps and hold to 3 ps.
Without it, the hold margin would have to be 11 ps on every end to cover the core inputs.

Unchecked
---------

The flow's ``final.spef`` was not compared with the sign-off's own extraction on these two
layouts, and the sign-off was not run on them. The SPEF-first change was tried only in the
router's session, not in the ECO stages, so its effect on the repairs is not known. How the two
timers choose the reference register in shift was not taken further, nor which arcs get the
switching delay. In func no output port with a budget from the reference register was among the
worst setup ends, so the optimism that a later reference register gives them was not measured.

Follow-up
---------

From final-28 on, ``extract_wires`` reads the constraints again on each new SPEF, and the shift
and groute stages read them again on their estimated wires, so the reference register is chosen
on the parasitics that are timed. The ECO stages repair to 2 ps of setup and 3 ps of hold. On
final-29 the flow reads +2.15 ps of setup and +7.26 ps of hold; its sign-off is signoff-6.
