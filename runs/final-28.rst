final-28: constraints read again on the parasitics, ECO margins from correlation-2
=====================================================================================

correlation-2 found that the register from which the core ports' budgets count was chosen when
the constraints were read, before the parasitics, so the flow's reference lay 11 ps from the
sign-off's and hid a hold miss at ``u_request.skid_data[14]``. final-28 reads the constraints again
after every extraction and global route estimate, and repairs to 3 ps of hold and 2 ps of setup in
the ECO stages. The macro lead is aimed at 24 ps, 4 ps above the specification's 20, because the
pads' rounding and the routed wires left final-26 at 16.1 ps on average.

==============================  ==============  ==============
measure                         final-26        final-28
==============================  ==============  ==============
WNS after the ECO               +4.70 ps        +2.75 ps
hold after the ECO              +7.48 ps        +7.29 ps
macro lead at FF                -3.6 to 26.9    4.2 to 28.4, mean 19.8
macro lead at SS                4.4 to 43.4     18.4 to 51.5, mean 35.4
core insertion, skew at SS      367.6, 40.4     360.1, 34.3
lane skew span, worst           58.0 ps         57.3 ps (lane 2)
hold repair cells               11,306          9,420
==============================  ==============  ==============

By class: macro inputs 2,403, capture bank to fifo 2,208, core data paths 2,029, lane pins 1,260,
lane fifo to core 806, scan links 370, other inputs 153, outputs 106, synchronizers 85.

The macro inputs still carry 2,403 cells on 3,104 pins, although at FF most of them end 20 to 50 ps
above their hold requirement. The clock stage's estimate read ``u_rebuild.g_store[0]`` ``wd_in[11]``
at 0.0 ps, where the routed design reads +42.7 ps with two delay cells, one of which takes 52.9 ps
behind a slow edge. Every lane pin carries two or three cells for shift, where the routed design
needs none (``lane2_data[5]`` in final-26: +30 ps before its cells), and the pins of the lane
with the most uneven count set the worst span. So the stages before routing repaired hold on
estimates that were 10 to 40 ps pessimistic.
