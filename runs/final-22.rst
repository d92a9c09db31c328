final-22: macro branches of their own, core taps kept at or below the latest
===============================================================================

final-21 hung its 44 macro lines on the four register branches, which made the core taps 20 to 30 ps
later, and padded the core taps to the nearest 25 ps step of the latest, which put some of them 12 ps
above it. final-22 gives the macros four branches of their own from the middle of the trunk,
pads the core taps only up to the latest tap and puts a driver behind each fifo gate again.

==============================  ==============  ==============
measure                         final-21        final-22
==============================  ==============  ==============
core registers at SS            351.0-383.3     320.0-361.1
core taps before balance        281.2-365.0     278.9-336.0
capture spread, worst lane      7.1 ps          23.4 ps
macro lead at FF                -              1.0 to 24.9
hold repair cells               10,970          10,844
WNS, flow extraction            +10.06 ps       +8.08 ps
hold, flow extraction           +9.44 ps        +8.38 ps
==============================  ==============  ==============

The core insertion came back under its limit. Padding the capture taps the same way, down to their
target, spread lanes 1 and 3 over 23 ps, so the capture taps went back to the nearest step in
final-24. The macro lead, set at FF with pads of 13 ps and two rounds, still spread over 24 ps, and
the macro input cells rose to 2,812.
