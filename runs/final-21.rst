final-21: chains stitched by leaf after the clock trees, a line for each macro, faster fifo gates
====================================================================================================

final-20 holds 13,495 hold repair cells (``holdN``, 12,450 of them HB delay cells), a tenth of its
104,950 cells. ``scripts/hold_classes`` follows each chain of them to the input it pads and the
register or port that launches the path, which puts 4,209 on scan links, 2,940 on the capture bank
to fifo paths and 2,710 ahead of the macro inputs. Three causes were read off the routed design.

- The chains were stitched after global placement, grouped by the clock gate or root net. Once the
  trees were built, 11,109 of the 26,185 links joined registers of two different leaf buffers, and
  they carried 4,220 of the scan link cells, against 20 on the 15,076 links inside one leaf.
- The fifo registers were clocked 100 to 190 ps after the capture bank at SS. Their path from the
  spine was a tap, the RTL's clock gate (``ICGx1_ASAP7_75t_R``, 40 ps), a driver and a leaf, with
  the gates where placement left them.
- The macro lead, set at SS over taps of two or three macros, reversed at FF: a macro's line carries
  more wire than the register trees, so ``u_reorder.group_bank[2].slice_bank[6]`` was clocked 47 ps
  after its input registers at FF while it led them at SS.

final-21 stitches the chains after the clock tree stage, grouped by leaf net, gives each macro a line
of its own from the nearest branch with its lead set at the fast corner, swaps the fifo gates to
``ICGx5_ASAP7_75t_SL``, draws them together at the middle of the fifo and lets them drive the leaves
directly, and sizes the lane root multiplexers up as the core's.

========================  =================  =================
hold repair cells         final-20           final-21
========================  =================  =================
scan links                4,209              1,566
capture bank to fifo      2,940              2,534
macro inputs              2,710              1,983
lane pins                 1,151              818
lane fifo to core         657                1,316
core data paths           1,613              2,388
all                       13,495             10,970
========================  =================  =================

The scan links fell as expected. Two results were wrong. Without a driver behind it the gate drove
its 13 to 16 leaves with 122 ps of slew, and the fifo came out no earlier (up to 369 ps on lane 3,
whose fifo registers spread over 215 um of the die's width). And the 44 macro lines hung on the four
register branches slowed the core taps, so the core registers reached 351 to 383 ps at SS, over the
specification's 380 ps. WNS +10.06 ps, hold +9.44 ps, area 46,114 um2, 0 router DRC markers.
