final-14: the macros on clock taps of their own
===============================================

final-11 left the core registers at up to 410.5 ps. Two runs looked for the cause:

- final-12 bounded the skew of the tap trees (the tree builder spends skew on timing unless bounded).
  The trees came out with 1 to 7 ps of skew each, yet the core registers reached 424.6 ps (87.4 ps
  of spread). Tracing the latest registers back showed why: the root net of one tap tree drove 27
  macro clock buffers and their wires, and another 13, so every register behind those nets came late.
- final-13 let a tree net take two macro buffers at most and padded the macros clocked too early.
  The core registers came to 340.9 to 392.5 ps, still over the limit, because the buffers and their
  long wires now loaded the next level of the trees.

In this run the macros leave the register trees. Their clock pins are split by place into sixteen
taps of their own, each reached by a line from the nearest branch point, with a buffer beside each
clock pin, and each tap is padded to 20 ps ahead of the mean arrival at the registers that drive its
macros, once the register taps are balanced.

========================  ==============  ==============  ==============  ==============
measure                   final-11        final-12        final-13        final-14
========================  ==============  ==============  ==============  ==============
core registers at SS      341.4-410.5     337.2-424.6     340.9-392.5     344.0-379.1
core spread               69.1 ps         87.4 ps         51.6 ps         35.1 ps
macro lead at SS          -34.4 to 33.1   -33.7 to 28.6   -39.9 to 28.3   -1.4 to 31.8
WNS, flow extraction      -3.91 ps        --              +3.29 ps        -0.43 ps
hold, flow extraction     +8.34 ps        --              +8.94 ps        +8.23 ps
hold delay cells          --              --              13,354          11,395
area                      46,594 um2      46,553 um2      46,362 um2      46,117 um2
global route excess       2,528 tracks    2,855 tracks    2,760 tracks    2,255 tracks
router DRC markers        0               0               0               0
========================  ==============  ==============  ==============  ==============

The worst setup path of this run ends at ``g_lane[3].u_lane_rx.beat[53]`` (-0.43 ps by the flow's
extraction). It carries three hold delay cells (131 ps) that the shift-mode hold repair placed on the
register's D input: in shift every root carries ``scan_clk``, and the kit's scan flop keeps one hold
check on D that no value of SE disables, so the paths from the lane fifo registers into ``beat`` are
held for hold across roots 200 ps apart. The miss stays listed in ``signoff/pending``.

The project's own checks on this layout:

.. code-block:: text

   corner  lane  flops  ins min  ins max  spread    span    setup     hold  credit
   ss         3    141    101.4    143.8    21.1    49.8    479.4    347.9    32.2  ok
   ff         3    141     61.7     86.2    13.1    22.0    511.5    365.4    17.6  ok
   ss        core_clk 16635    291.4    379.3    35.0  ok
   ff        core_clk 16635    206.4    271.3    29.1  ok
   lane_table: pass
   cells 103625  LVT 91580  SLVT 11981  RVT 64  SLVT share 11.6% (limit 32%)
   scan_shift: pass (16 chains of 1,637 or 1,638 flops, four lockup latches)
   xprop_reset: pass
   equivalence of build/flow/final.v and the RTL: EQUIVALENT (exit 0)

The core insertion of 379.3 ps leaves 0.7 ps to the 380 ps limit at SS. The whole sign-off of this
layout is signoff-3.
