final-34: the layout of release 1.1
===================================

On the smaller outline of final-30 to final-36 (die 242.78 x 290.52 um; see final-35), and failed
at the sign-off (signoff-7). ``make final`` on commit 2f8d61c's flow (8 threads; 9 min 49 s from the netlist, and 5 min 18 s
for the final stage alone once the earlier stages stood), ``final.def`` sha256 ``b2744d8d...``.
The changes that led here are in final-30 (clock gates and the core tree), final-31 and final-32
(shift timing behind the gates and the scan inputs' last pass). Figures from ``make
lane-table``, ``make cell-kinds``, ``make hold-classes``, ``make flow-results`` and the final
stage's log; the sign-off's are in signoff-7.

.. image:: final-34.png

Routed design, clock wires over the macros (``make picture``). Placement density and the
global route's congestion, as for final-29: ``final-34-density.png`` and
``final-34-congestion.png``.

==============================  ==============  ==============
measure                         final-29        final-34
==============================  ==============  ==============
WNS, func at SS, flow           +2.15 ps        +3.63 ps
hold, flow (func)               +7.26 ps        +11.22 ps
hold in shift at FF, flow       --              +10.2 ps
core insertion, skew at SS      360.0, 36.4     362.8, 38.3
core insertion, skew at FF      269.1, 30.5     272.2, 39.5
lane skew span at SS            6.2 to 31.9     6.5 to 30.0
capture insertion, spread       131.1, 2.1      129.0, 2.1
credit spread at the pins, SS   34.2 ps         26.6 ps
macro lead at FF                6.3 to 31.3     2.9 to 29.3, mean 18.5
SLVT share                      11.7%           21.8%
hold repair cells               7,268           10,939
cells (no fill or taps)         98,484          89,326
global route excess             495 tracks      663 tracks
router DRC markers              0               0
area                            45,848 um2      45,150 um2 (66%)
==============================  ==============  ==============

Cells by kind, placed (before the clock trees) and routed, from ``make cell-kinds``:

=========================  =========  =========  =========
kind                       final-29   final-34   final-34
                           routed     place.def  final.def
=========================  =========  =========  =========
logic, synthesis           77,200     65,519     65,519
clock gates                64         853        1,043
clock tree builder         871        0          931
clock flow buffers         1,410      0          1,423
clock root muxes           10         10         10
scan enable tree           (repair)   601        601
scan ends and lockups      36         0          36
hold delay cells           5,686      0          8,675
hold buffers               1,582      0          2,264
repair buffers             9,996      6,076      6,429
repair port buffers        1,239      1,239      1,239
repair remapped logic      328        619        1,094
reset bypass               18         18         18
all but physical           98,484     75,260     89,326
=========================  =========  =========  =========

The clock gates of the placed design are synthesis's 789 and the RTL's 64; the clock stage copies
190 where a share of one enable's registers would span over 40 um.

Hold repair cells by class (``make hold-classes``):

============================  =========  =========
class                         final-29   final-34
============================  =========  =========
core data paths               1,769      4,073
macro inputs                  1,851      2,270
lane fifo to core (shift)     770        1,613
capture bank to fifo          1,943      1,359
scan links                    288        750
output ports                  75         395
lane pins (shift)             418        308
other ports, synchronizers    136        150
other                         18         21
all                           7,268      10,939
============================  =========  =========

The hold cells rose with the ECO margins (8 ps in func, 10 ps in shift, against 3 ps), which keep
the sign-off's hold at release 1.0's +7.3 ps: the shift ECO padded 588 core data path ends and
450 lane fifo to core ends up to its margin. At 9 ps in both ECO stages a trial took 3,300 more
cells than at 3 ps (final-30, run n).

Project checks on final-34: lane table, SLVT share, scan shift (16 chains, 0 errors), reset X,
equivalence of the routed netlist with scan held off (EQUIVALENT, clock gates standing for their
enables), flow results, view pins and view timing (16 listed groups, below) passed, and the view
timing case failed as it must.
