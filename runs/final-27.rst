final-27: chains walked by subtree and arrival, a later capture bank (lane table failed)
==========================================================================================

final-27 walks each root's leaf groups by nearest place but charges 30 um for a step to another
tap or clock gate and 2 um for every ps by which the next group is clocked later than the last,
beyond 5 ps. On final-26's trees that cut the links between subtrees from 1,332 to 258 for 0.8%
more link wire. It also aimed the capture bank at 146 ps instead of 138, to bring it closer to the
fifo, and sized each tap's driver to trim its arrival after the pads.

==============================  ==============  ==============
measure                         final-26        final-27
==============================  ==============  ==============
scan link cells                 1,530           337
lane pin cells                  1,094           2,112
capture bank to fifo cells      2,175           1,828
macro lead at FF                -3.6 to 26.9    -16.6 to 28.1
hold repair cells               11,306          10,483
lane 2 insertion, span at SS    131.9, 58.0     150.9, 94.2
==============================  ==============  ==============

The chain walk did what it should. The later capture bank did not: lane 2's bank came out at
150.9 ps, over its 150 ps limit, and its span at 94.2 ps, over 70, because the later bank called
for more delay cells at the lane pins in shift, one to four a pin. The trim swapped each driver
and read the tap's arrival on the old routes, and the next global route moved the arrivals by more
than it had gained: one macro lead fell to -16.6 ps. Both went back out.
