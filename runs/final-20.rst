final-20: clock slew at the lane reset synchronizers and the lockup latches
==========================================================================

signoff-3 failed the clock slew limit (60 ps at TT) on 32 pins of final-14: the lane reset
synchronizers (116 to 178 ps), two lockup latches (120 and 151 ps) and 22 fifo registers of lane 3
(60 to 72 ps). Its scan_mode inverter net also broke the 320 ps data slew limit. Three runs follow
final-17.

- final-18 sizes the reset bypasses' scan_mode inverters to INVx4 in the ECO stage, which also
  repairs slew and capacitance to a 10% margin. The flow's figures equal final-17's.
- final-19 gives each lane's other-register tap (write pointer, Gray count, the stop and clear
  handshakes, the reset synchronizer and the lockup latches) a tree from the tree builder, and each
  fifo gate sixteen leaves instead of eight. The synchronizers sit by their reset pins on the south
  edge, up to 200 um from the tap.
- final-20 places each lockup latch by the register that launches into it, whose clock net it
  shares. In final-19 one latch still sat 150 um from its lane fifo leaf (99.6 ps at SS).

============================  ==============  ==============  ==============
measure                       final-18        final-19        final-20
============================  ==============  ==============  ==============
WNS, flow extraction          +11.14 ps       +10.01 ps       +5.44 ps
hold, flow extraction         +8.16 ps        +7.77 ps        +8.56 ps
core registers at SS          326.7-354.7     323.5-356.0     330.6-361.5
capture spread, worst lane    6.1 ps          5.8 ps          5.7 ps
macro lead at SS              -10.6 to 29.3   -14.3 to 35.2   -1.7 to 36.6
worst clock pin slew at SS    not read        99.6 ps         41.9 ps
area                          46,125 um2      46,397 um2      46,217 um2
router DRC markers            0               0               0
============================  ==============  ==============  ==============

The project's checks on final-20:

.. code-block:: text

   corner  lane  flops  ins min  ins max  spread    span    setup     hold  credit
   ss         0    141    101.5    128.3     5.8    65.5    434.3    385.7    26.5  ok
   ff         0    141     61.6     78.6     5.6    26.8    488.7    386.3    12.9  ok
   ss        core_clk 16635    281.7    362.1    31.5  ok
   ff        core_clk 16635    203.4    259.9    21.4  ok
   lane_table: pass
   cells 104906  LVT 93842  SLVT 11000  RVT 64  SLVT share 10.5% (limit 32%)
   scan_shift: pass (16 chains of 1,637 or 1,638 flops, four lockup latches)
   xprop_reset: pass
   equivalence of build/flow/final.v and the RTL: EQUIVALENT (exit 0)
   flow results: setup +5.44 ps, hold +8.56 ps, 0 router DRC markers: PASS

The lane 0 skew span of 65.5 ps at SS is the closest figure to its limit (70 ps). The layout holds
12,450 hold delay cells: 3,780 on scan links, 2,187 on the capture-to-fifo paths, about 2,000 ahead
of the macro inputs, 1,023 between the lane pins and the capture bank and the rest on other data
inputs, counted by the input that each chain of delay cells ends on. The whole sign-off of this layout is signoff-4.
