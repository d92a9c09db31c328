final-30: clock gates on the registers' enables, and the core tree that they need
=================================================================================

The first layout of release 1.1. Synthesis now turns the registers' enables into clock gates
(tools/README.rst): on the RTL of release 1.0 it put in 789 gates for 12,241 register bits, left
2,048 bits with a late or untimed enable on their hold-value multiplexers, and the netlist fell
from 78,206 to 67,723 cells; the synthesis netlist proves equal to the RTL (the equivalence target in ``tools/``,
EQUIVALENT). power-1 had found that 16,015 enabled registers took every clock edge and drew
32.2 mW, most of it at their clock pins, so this is the one change that could reach the cells'
10% alone. The layout then needed the changes below, each found from a trial run's reports.

Trials
------

Every trial ran the whole flow, or the flow to the clock trees, in a scratch build folder outside
``build/`` with 8 threads, from the same gated netlist; the committed flow gives final-30 in
``build/`` byte for byte (``final.def`` sha256 ``a5a54164...`` in both). Insertion and skew are
``scripts/lane_table``'s at SS on the extracted design; the tree figures are the clock stage's
balanced tap arrivals on global routes (``core taps, balanced`` in ``cts.log``).

====  ==================================================  ===================  ==================================
run   change against the run before                       clock stage          routed
====  ==================================================  ===================  ==================================
a     gates where placement put them, ICGx2               taps 398.7 to 424.7  not run: a gate's 16 registers lay
                                                                               up to 305 um apart, 23 to 203 ps
                                                                               behind the gate
b     registers of the gates of one enable pooled and     407.7 to 431.0       not run: sets of one gate stayed
      split again by place; each gate at their middle                          wide
c     shares wider than 40 um (x plus y) halved, each     329.0 to 352.3       insertion 378.4, skew 42.1; flow
      half with a copy of the gate (179 copies)                                setup +2.6, hold +7.7; sign-off
                                                                               +0.6, +3.7 ps; 319.07 mW
d     gates sized to ICGx5 (34 ps to 16 registers         323.6 to 352.1       insertion 371.2
      against 48 ps, 38 ps of slew against 80)
e     scan_en tree built by plan (below)                  331.0 to 356.7       insertion 387.0, skew 53.9
f     tap trees bounded to 15 ps of skew, not 25          333.2 to 355.1       insertion 388.8, skew 55.4
g     8 taps a branch, not 4 (run from d)                 326.5 to 352.7       not run: no gain at the tree
h     gates on taps of their own, 2 a branch              325.2 to 346.0       insertion 380.4, skew 36.0, flow
                                                                               setup -33.1 ps
i     h, with the gates' taps fed from the trunk's end    333.7 to 354.9       not run: the trunk-fed taps were
                                                                               the latest, 365 ps before balance
j     h, gates sized to ICGx6p67DC (25 ps, 28 ps slew)    latest 381.5 before  not run
                                                          balance
k     j, gate taps of about 64 gates, and a gate counted  latest 373.0 before  not run
      as its registers when sinks are split and placed    balance
l     k's split and gate size, gates among the            324.5 to 350.2       insertion 383.8, skew 52.5; flow
      registers again                                                          setup -0.2, hold +7.5
m     l with 8 taps a branch                              349.5 to 373.1       not run
n     l with the ECO margins 4 ps setup, 9 ps hold        as l                 flow setup +3.6, hold +11.0;
                                                                               11,041 hold cells against 7,708
o     l with the port taps' own drivers (below),          320.0 to 348.1       insertion 376.9, skew 52.4
      margins 4 and 9
p     o with the tap trim (below), margins 4 and 8:       as o                 insertion 362.8, skew 38.3; flow
      final-30                                                                 setup +2.6, hold +9.9; sign-off
                                                                               +1.7, +6.9 ps
====  ==================================================  ===================  ==================================

What each step found and kept:

- The gates' registers (runs a to c). Synthesis chose each gate's registers by bit number, so a
  gate of 16 return-word bits clocked registers spread over the reorder array. The gates of one
  enable, clock and test enable are interchangeable, so the clock stage pools their registers,
  splits them again by place, puts each gate at the middle of its share, and copies a gate where
  a share of a small set is still wider than 40 um. Gate delay fell from 23-203 ps to 14-56 ps.
- Gate size (d, j). ICGx2 took up to 48 ps and 80 ps of slew at SS to 16 registers (run c's
  sign-off read 57.9 ps of clock pin slew at TT against 60). ICGx6p67DC takes 25 ps and 28 ps
  for 6.4 fF at its clock pin against 2.4; ``register_gate_cell`` keeps it.
- The ``scan_en`` tree (e). Timing-driven placement had buffered the enable of the 27,067 scan
  flop and gate test pins with 1,551 buffers and inverter pairs, in chains up to 42 deep. The
  placement stage takes that tree down and builds one by plan: groups of 48 pins by place, each
  behind a BUFx12f at its middle, and those buffers' inputs again in groups of 16 (603 buffers in
  three levels). ``scan_en`` is held for the whole of a mode, so only slew and load bind it.
- The taps (f to m). With the gates among the registers, each tap's tree made its registers wait
  for the gate branches (the tree reported its gates 33 to 42 ps ahead of its last register), and
  the core insertion rose from 360 to 371-389 ps from run to run. A tighter bound on the tap trees
  (f), more taps (g, m) and taps of their own for the gates (h to k) did not bring the latest tap
  down; the gate taps were the latest themselves. Counting a gate as its registers when sinks are
  split (k, l) keeps the branches and taps equal in registers rather than in sinks.
- The branch among the reorder macros (o). Printing each tap's arrival showed the four taps of
  one branch 30 to 40 ps behind the rest. 11 of the 16 port taps' lines started at that branch's
  point, the one nearest the west edge's pins, so its net had 15 loads (34 fF against 20 to 26 on
  the others). The port taps now start from a driver of their own beside the branch point; that
  branch's taps came to 314-322 ps, within the others, before balance.
- The tap trim (p). Padded on estimated wires, two taps of that branch and 11 port taps came out
  7 to 17 ps after the core taps' median at FF on the extracted wires. The shift ECO stage, the
  first on extracted wires and the one that repairs shift hold, now takes out the pads nearest
  such a tap's driver, one 13 ps step each, down to the median: 13 pads here. Insertion fell from
  376.9 to 362.8 ps and skew from 52.4 to 38.3 ps at SS.
- ECO margins (n to p). At 2 ps of setup and 3 ps of hold, run c read +0.6 ps and +3.7 ps at the
  sign-off against release 1.0's +0.8 and +7.3 ps. At 4 ps and 8 ps, final-30 reads +1.7 ps of
  setup (``req_valid`` into the request skid registers) and +6.9 ps of hold (shift at FF,
  ``req_data[93]`` into the skid registers), still 0.4 ps short of 1.0's hold; final-31 raises
  the shift ECO's margin alone. The margins cost delay cells: 9 ps took 3,300 more than 3 ps.

Result
------

From ``make final`` (8 threads, 9 min 26 s), ``make lane-table``, ``make cell-kinds``,
``make hold-classes`` and ``make flow-results``; the sign-off figures are from
``signoff run signoff/cre.toml --only slack,power,clocks,electrical`` on the same layout (all four
passed).

==============================  ==============  ==============
measure                         final-29        final-30
==============================  ==============  ==============
synthesis cells                 78,206          67,723
cells (no fill or taps)         98,484          89,095
clock gates                     64              1,043
hold repair cells               7,268           10,708
repair buffers and port buffers 11,235          7,668
scan_en tree                    (in repair)     601
WNS, func at SS, flow           +2.15 ps        +2.58 ps
hold, flow                      +7.26 ps        +9.93 ps
setup at sign-off               +0.8 ps         +1.7 ps
hold at sign-off                +7.3 ps         +6.9 ps
core insertion, skew at SS      360.0, 36.4     362.8, 38.3
core insertion, skew at FF      269.1, 30.5     272.2, 39.5
lane skew span at SS            6.2 to 31.9     6.6 to 29.9
capture insertion, spread       131.1, 2.1      129.1, 2.1
macro lead at FF                6.3 to 31.3     2.9 to 29.3, mean 18.6
SLVT share                      11.7%           see final-31
global route excess             495 tracks      663 tracks
router DRC markers              0               0
area                            45,848 um2      45,135 um2 (66%)
==============================  ==============  ==============

Hold repair cells by class (``make hold-classes``): core data paths 3,989, macro inputs 2,173,
lane fifo to core 1,695 (shift), capture bank to fifo 1,392, scan links 600, output ports 379,
lane pins 308, synchronizers 95, other input ports 57, other 20.
