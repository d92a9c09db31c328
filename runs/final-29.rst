final-29: hold repaired before routing only where the estimate misses by more than 5 ps
==========================================================================================

final-28 showed the stages before routing padding ends that the routed design met by 20 to 40 ps.
final-29 lets those stages repair only the ends whose estimated hold slack is below -5 ps, and
leaves the rest to the two ECO stages, which time the extracted design with the sign-off's
parasitics and repair to 3 ps. A second run outside ``build/``, with -10 ps, ended with 7,721
cells, because the ECO stages on the routed design spent more cells on each end (the shift ECO
4,350 for its ends) than the stages before routing did.

==============================  ==============  ==============
measure                         final-28        final-29
==============================  ==============  ==============
WNS, func at SS                 +2.75 ps        +2.15 ps
hold, worse of SS and FF        +7.29 ps        +7.26 ps
core insertion, skew at SS      360.1, 34.3     360.0, 36.4
lane skew span at SS            34.0 to 57.3    6.2 to 31.9
capture insertion, spread       131.5, 2.5      131.1, 2.1
macro lead at FF                4.2 to 28.4     6.3 to 31.3, mean 20.8
hold repair cells               9,420           7,268
cells (no fill or taps)         100,922         98,484
global route excess             553 tracks      495 tracks
router DRC markers              0               0
area                            45,995 um2      45,848 um2 (65%)
==============================  ==============  ==============

Hold repair cells by class, in the routed netlist (``make hold-classes``):

============================  =========  =========  =========  ==========================
class                         final-20   final-28   final-29   hold ends before repair
============================  =========  =========  =========  ==========================
capture bank to fifo          2,940      2,208      1,943      3,515, worst -48.0 ps
macro inputs                  2,710      2,403      1,851      169, worst -18.4 ps
core data paths               1,613      2,029      1,769      19, worst -10.3 ps
lane fifo to core (shift)     657        806        770        136, worst -7.9 ps
lane pins (shift)             1,151      1,260      418        141, worst -9.1 ps
scan links                    4,209      370        288        29, worst -42.8 ps
other ports, synchronizers    215        344        229
all                           13,495     9,420      7,268      of 104,950, 100,922, 98,484
============================  =========  =========  =========  ==========================

The hold ends are those of the clock tree, shift, shift ECO and final stages below their margin
before each repair, counted once a stage. The flow of final-20 wrote no such reports, so its
column has cells only.

Lane pins and the lane skew span. In shift the lane pins' budgets count from the register nearest
the mean arrival of ``scan_clk``. On final-26 at FF that was ``u_rebuild.member_lane[1]`` at
250.9 ps, while ``scan_clk`` reached lane 2's capture bank at 216.8 ps (late), so
``lane2_data[5]`` met hold by 30 ps before its delay cells. The cells came from the stages before
routing, whose estimate and reference read the same end at -1.5 ps. Each pin got two to four of
them, and the lane whose pins got the most uneven counts had the worst span: lane 0 in final-20
(pins with 2, 3 and 4 cells, 65.5 ps), lane 2 in final-26 (1, 2 and 3 cells, 58.0 ps). With the
pins left to the routed ECO, 418 cells remain at the pins, and the worst span is 31.9 ps. Cells by kind, placed (before the clock trees) and routed,
from ``make cell-kinds``:

=========================  =========  =========
kind                       place.def  final.def
=========================  =========  =========
logic                      77,539     77,546
clock buffers and gates    74         2,355
repair buffers             11,188     11,235
hold delay cells           0          5,686
hold buffers               0          1,582
lockup latches             0          4
scan chain ends            0          32
=========================  =========  =========

The project's checks on final-29 pass:

.. code-block:: text

   corner  lane  flops  ins min  ins max  spread    span    setup     hold  credit
   ss         0    141    108.2    131.1     1.9    14.3    543.0    315.0    24.8  ok
   ss         1    141    107.8    130.4     1.5    31.9    523.6    331.3    34.2  ok
   ss         2    141    107.1    129.2     1.0     6.2    577.9    296.0    23.9  ok
   ss         3    141    107.7    130.7     1.9    28.9    551.9    297.3    25.2  ok
   ss        core_clk 16635    272.9    360.0    36.4  ok
   ff        core_clk 16635    203.4    269.1    30.5  ok
   lane_table: pass
   scan_shift: pass
   xprop_reset: pass
   equivalence of the routed netlist: EQUIVALENT (exit 0), scan_en=0, scan_mode=0, 44 macros at their pins
   PASS flow results

Worst ends (``make paths``, one line each, slack in ps):

.. code-block:: text

   func setup SS   ret_ready -> u_reorder.u_streamer.ret_data[21]/D                    2.1
   func setup SS   ret_ready -> u_reorder.u_streamer.ret_data[186]/D                   2.3
   func setup SS   req_valid -> u_request.skid_data[21]/D                              2.5
   func setup SS   g_lane[1].u_lane_rx.line_index[1] -> u_reorder.group_wdata[2025]/D  2.8
   func setup SS   g_lane[0].u_lane_rx.credit_inverted[2] -> lane0_credit[2] (bound)   3.0
   func hold FF    g_lane[0].u_lane_rx.line_group[0] -> u_rebuild.last_lane[1]/SI      7.3
   func hold FF    g_lane[0].u_lane_rx.line_last -> hold_valid[0]/SI                   7.6
   func hold FF    u_splitter.member_cmd_valid -> u_request.cfg_member_limit[2]/SI     7.8
   shift setup SS  core_rst_n -> req_ready                                             2967.0
   shift hold FF   g_lane[0].u_lane_rx.line_group[0] -> u_rebuild.last_lane[1]/SI      7.3

The full lists of ten a mode and corner are in ``build/flow/final/paths_func.rpt`` and
``paths_shift.rpt``. Pictures: ``final-29.png`` (clock wires), ``final-29-density.png`` (placement
density, macros and pins) and ``final-29-congestion.png`` (global route usage over capacity on M2
to M7, macros outlined).

What stays high, and why:

- Capture bank to fifo (1,943). The fifo registers behind the entry gates are clocked 50 to 135 ps
  after the capture bank at SS, because each entry's 140 registers spread over the whole fifo, 100
  to 215 um wide, while the bank must stay within 150 ps. Faster gates drawn to the fifo's middle
  (final-21), fences around the fifo (final-23, two tries, both congested) and the gates on the
  spine (final-25) left it there, and a later bank (final-27) broke the lane table.
- Macro inputs (1,851). The lead now sits near its 20 ps aim at FF (mean 20.8 ps), and the cells
  give the rest of the 55 ps derated hold, which is what the specification plans.
- Core data paths (1,769): the register taps spread over 25 ps, the pads' step, and the paths
  between taps carry on-chip variation of several hundred ps of unshared clock.
- Lane fifo to core (770): in shift the fifo entries and the core's ``beat`` registers are clocked
  through different roots, and the lanes' scan clock runs 130 ps from the south edge.
