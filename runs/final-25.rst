final-25: fifo gates on the spine (failed)
=============================================

final-25 hung the fifo's clock gates straight on the lane spine, without the tap ahead of them,
gave each gate eight BUFx16f leaves instead of sixteen BUFx12, and balanced the core port taps to
the core taps' mean instead of the latest tap.

The fifo came out later, not earlier: the spine drove a long wire to the gates at the fifo's middle,
and each gate's delay at FF rose to 53 ps. The capture taps, padded one at a time, spread over 15
to 18 ps in every lane. Worse, the shift stage's hold repair read 623 outputs and 8,990 fifo inputs
under their margin, up to 253 ps. With both corners loaded, the register that the scan ports'
budgets count from is the one nearest the mean arrival at both corners at once, and here it was a
lane reset synchronizer 80 ps after the fast corner's mean. Its delay cells on the credit outputs
then broke their 150 ps bound in func by 226 ps, which the ECO could not repair.

==============================  ==============  ==============
measure                         final-24        final-25
==============================  ==============  ==============
fifo registers at SS, latest    263.7 ps        260.3 ps
capture spread, worst lane      7.1 ps          18.3 ps
hold cells, shift stage         2,761           not counted
hold cells, shift ECO           1,695           3,112
WNS after the ECO               +0.56 ps        -225.56 ps
==============================  ==============  ==============

The gates went back behind a tap of their own with sixteen leaves, and final-26 repairs hold in
shift in sessions of one corner each, as the sign-off times it.
