final-24: the routed design extracted as the sign-off extracts it, smaller hold margins
=========================================================================================

correlation-1 showed that the flow's own extraction reads the same rules with 8.2% more
capacitance and 31% less coupling than OpenROAD's, which the sign-off runs. From final-24 the ECO
stages extract the routed DEF with OpenROAD (``flow/extract.tcl``), with the cut resistances that
the sign-off sets, so the flow and the sign-off read one SPEF. The hold margins were set from the
measured gap: 5 ps on estimated wires (was 10) and 2 ps in the ECO stages (was 0), with the ECO's
setup margin at 5 ps (was 10). The macro lines got a third round of pads, and the capture taps go to
the nearest step of their target again.

==============================  ==============  ==============
measure                         final-22        final-24
==============================  ==============  ==============
extraction                      flow's own      OpenROAD
WNS before the ECO              -40.81 ps       -70.73 ps
WNS after the ECO               +8.08 ps        +0.56 ps
hold after the ECO              +8.38 ps        +7.26 ps
core registers at SS            320.0-361.1     326.2-366.2
capture spread, worst lane      23.4 ps         7.1 ps
macro lead at FF                1.0 to 24.9     -1.3 to 25.4
hold repair cells               10,844          10,634
hold cells, shift ECO           860             1,695
==============================  ==============  ==============

The routed design read 30 ps worse before the ECO under the new extraction (TNS -8,007 ps over 524
ends), mostly the port paths of ``req_valid`` and ``ret_ready`` and the credit outputs, and the ECO
left +0.56 ps against its 5 ps margin. The shift ECO found more hold to repair on the new
parasitics (1,695 cells). The port registers' taps were balanced to the latest core tap, up to 25 ps
after the mean arrival from which the port budgets count, which is what the input paths lost.
