final-26: shift hold one corner a session, the capture bank on one trunk
==========================================================================

final-25's shift stage chose, with both corners loaded, a lane reset synchronizer as the register
that the scan ports' budgets count from (``at_mean_arrival`` takes the register nearest the mean
at every loaded corner at once), 80 ps after the fast corner's mean. The sign-off times one corner a
session and never picks such a register. final-26 repairs hold in shift at the fast corner and
then at the slow one, each in a session of its own (``shift.tcl`` runs twice), and the shift ECO
loads the fast corner alone. The fifo gates went back behind a tap of their own with sixteen BUFx12
leaves, and the four capture taps of a lane now hang on one capture trunk, which alone is padded.

==============================  ==============  ==============  ==============
measure                         final-24        final-25        final-26
==============================  ==============  ==============  ==============
WNS after the ECO               +0.56 ps        -225.56 ps      +4.70 ps
hold after the ECO              +7.26 ps        +8.05 ps        +7.48 ps
capture spread, worst lane      7.1 ps          18.3 ps         2.2 ps
core insertion at SS            366.2 ps        365.4 ps        367.6 ps
lane skew span, worst           not run         not run         58.0 ps (lane 2)
hold repair cells               10,634          15,463          11,306
==============================  ==============  ==============  ==============

The lane table passes (``scripts/lane_table``): insertion 107.6 to 131.9 ps, spread at most 2.2 ps,
span 43.0, 42.3, 58.0 and 29.8 ps for lanes 0 to 3 at SS, core insertion 276.3 to 367.6 ps with
40.4 ps of skew. The worst span moved from lane 0 (65.5 ps in final-20) to lane 2. Of the 1,731
chain links that still crossed leaves, 900 in the lane fifos took 1,124 of the 1,530 scan link cells.
