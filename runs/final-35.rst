final-35 to final-37: the scan inputs' hold, and the frozen outline again
=========================================================================

final-35 drops the last shift pass of final-33 and final-34 and asks the scan inputs 20 ps more
hold in the shift stages than the constraints do (``scan_input_hold_margin``, applied in
``read_constraints``), since the func ECO after the shift ECO speeds their long nets up when it
mends slew. ``signoff run ... --only slack,electrical``: both passed, setup +3.05 ps, hold
+5.4 ps (shift at FF, ``scan_in[15]`` into ``u_reorder.u_streamer.queue_data[1][113]``), below
release 1.0's +7.3 ps. final-36, at 40 ps: both passed, setup +3.09 ps, hold +7.85 ps
(``req_data[13]`` into the request skid registers in shift at FF). Both still had the smaller
outline of final-30 on (signoff-7).

final-37 is final-36's flow with the frozen outline from the settings (core 242.136 x 290.52 um,
die 246.456 x 294.84 um), so utilization starts at 60.1% at the floorplan. It is the layout of
release 1.1: ``make final`` in 10 min 55 s, ``final.def`` sha256 ``ea5e40b5...``. The
sign-off's slack and electrical checks passed (setup +4.6 ps, hold +9.6 ps), and so did the
project's checks: floorplan (60.1% at the floorplan, 61.1% placed, the frozen outline), lane
table, SLVT share, scan shift, reset X, equivalence of the routed netlist (EQUIVALENT), flow
results, hold classes, view pins and view timing (14 listed groups), with the view timing case
failing as it must.

==============================  ==============  ==============  ==============
measure                         final-29        final-34        final-37
==============================  ==============  ==============  ==============
die                             246.46 x 294.84 242.78 x 290.52 246.46 x 294.84
WNS, func at SS, flow           +2.15 ps        +3.63 ps        +4.20 ps
hold, flow (func)               +7.26 ps        +11.22 ps       +11.42 ps
core insertion, skew at SS      360.0, 36.4     362.8, 38.3     362.9, 45.5
core insertion, skew at FF      269.1, 30.5     272.2, 39.5     272.9, 39.9
lane skew span at SS            6.2 to 31.9     6.5 to 30.0     10.5 to 54.2
capture insertion, spread       131.1, 2.1      129.0, 2.1      130.1, 1.9
credit spread at the pins, SS   34.2 ps         26.6 ps         26.6 ps
macro lead at FF                6.3 to 31.3     2.9 to 29.3     2.1 to 33.2, mean 20.7
SLVT share                      11.7%           21.8%           19.1%
clock gates                     64              1,043           1,008 (155 copies)
scan_en tree                    (in repair)     601             601 (1,364 taken down)
tap pads trimmed                --              13              17
hold repair cells               7,268           10,939          10,764
repair and port buffers         11,235          7,668           8,464
cells (no fill or taps)         98,484          89,326          89,922
global route excess             495 tracks      663 tracks      463 tracks
router DRC markers              0               0               0
area                            45,848 um2      45,150 um2      45,131 um2 (64%)
==============================  ==============  ==============  ==============

Hold repair cells by class on final-37: core data paths 4,559, macro inputs 2,475, capture bank
to fifo 1,495, lane fifo to core 662, lane pins 655, scan links 630, output ports 149,
synchronizers 75, other input ports 62, other 2.

On the frozen outline the repair buffers rose from 6,429 to 7,225 (placement spreads the logic
over 3% more core), so the repair and port buffers are 24.7% under final-29's, short of the
quarter aimed at by 38 cells; listed in ``signoff/pending``.

.. image:: final-37.png

Routed design (``make picture``); density and congestion in ``final-37-density.png`` and
``final-37-congestion.png``.
