final-39: release 1.2's layout
==============================

final-39 takes trials c, d, e and f of final-38 together: hold repair pads only the ends that miss
its margin, the stages before routing repair only ends below -30 ps, the ECO margins are 3 ps of
hold in both modes and 2 ps of setup, the core's inputs are asked 4 ps more hold in shift, the
timing-driven placement keeps the netlist, and each macro tap is set 44 ps ahead of its earliest
input register at FF. The macros' four branches now start at the root end of the trunk, one
buffer stage earlier than its middle, so that the taps can reach that lead: before any pad they
arrived at 95.0 to 155.6 ps at FF, against 135.6 to 173.7 ps in trial f, and the pads set them
31.8 to 47.5 ps ahead of their earliest register at the tree.

final-39a
---------

``signoff run signoff/cre.toml --only slack,electrical`` failed on two ends::

  FAIL  slack        44 of 45 items passed, 502 s
          fail hold/shift/FF: -0.003274 ns (at least 0), req_data[45] to u_request.skid_data[45]$_DFFE_PP_/D; 2 of 56441 endpoints miss, by 0.006515 ns in all

The shift ECO had padded ``req_data[45]`` with two HB3 cells, and its ends in shift at FF
(the registers of the core's port taps are clocked about 48 ps after the scan reference there)
to 7 ps on its estimate. Func setup then missed its 2 ps margin on 127 ends, worst -25.3 ps at
``u_request.skid_data[45]``, and the func ECO sized one of the two cells down to a BUFx2, which
took about 10 ps of hold back. The flow's own timer on the final layout read -2.6 ps there, so the flow could see it.

final-39b
---------

The final stage now ends with a last hold pass in shift (``flow/shift_final.tcl``) on the
extracted wires of the func ECO's result, with the shift constraints' own hold and a 2 ps margin.
On final-39a's layout it found three ends (``req_data[94]``, ``req_data[45]`` and ``req_data[9]``
into the request skid registers, -2.6, -2.6 and +1.0 ps), resized two cells and added one buffer,
and routed with no violation. A third session then writes the func reports. ``make final`` ran in
9 min 9 s; ``final.def`` sha256 ``59c3177e...``.

``signoff run signoff/cre.toml --only slack,electrical``::

  PASS  electrical   13 of 13 items passed, 461 s
  PASS  slack        45 of 45 items passed, 463 s
  figures: period_ns=0.6944 setup_slack_ns=0.002828 hold_slack_ns=0.002637

Setup +2.8 ps (func, SS), hold +2.6 ps (shift, FF) and +3.1 ps in func at FF. The flow read
+2.95 ps and +3.15 ps in func.

==================================  ====================  ====================
measure                             final-37              final-39b
==================================  ====================  ====================
cells (no fill or taps)             89,922                79,403
hold repair cells                   10,764 (12.0%)        1,189 (1.5%)
repair and port buffers             8,464                 7,366
SLVT share                          19.1%                 20.1%
core insertion, skew at SS          362.9, 45.5 ps        369.2, 45.1 ps
core insertion, skew at FF          272.9, 39.9 ps        266.0, 33.3 ps
lane skew span, worst, SS and FF    54.2, 22.7 ps         11.0, 5.8 ps
capture insertion, latest at SS     130.1 ps              131.2 ps
macro lead at FF, routed            2.1 to 33.2 ps        34.1 to 66.1 ps
                                    (over the mean)       (over the earliest)
setup, hold at the sign-off         +4.6, +9.6 ps         +2.8, +2.6 ps
router DRC markers                  0                     0
==================================  ====================  ====================

final-37's macro lead is over the mean arrival at a macro's input registers, as its records give
it, and final-39b's over the earliest of them, which is the smaller of the two.

Hold repair cells by class, from ``make hold-classes``:

=========================  ========  =========
class                      final-37  final-39b
=========================  ========  =========
core data paths            4,559     545
macro inputs               2,475     0
capture bank to fifo       1,495     251
lane fifo to core          662       259
lane pins to capture bank  655       0
scan links                 630       55
output ports               149       0
synchronizers              75        28
other input ports          62        51
all                        10,764    1,189
=========================  ========  =========

The core data paths were the padding, not the skew. In final-37 the shift ECO started from 757
core ends under its 10 ps margin, with a median of +5.8 ps, and put in most of that class's 4,559
cells, nearly all on ends that met the margin narrowly or missed it by a few ps. In final-39b the
shift ECO found 426 core ends under its 3 ps margin, median -0.8 ps and worst -16.1 ps, and the
class holds 545 cells, about 1.3 an end. Those are the ends that the core skew (45.1 ps at SS,
33.3 ps at FF) leaves short in shift at FF, where the scan clock takes the same tree from the root
multiplexers on. The taps before any pad spread from 290.8 ps (``core_clock_tap_3_0_0``) to
341.7 ps (``core_clock_tap_0_2_0``) at SS; the pads even them to within 28 ps at the tree, and
the rest of the skew is within the taps' own trees and the register clock gates (13 to 31 ps).

The lane inputs take no pad in shift now, so the lane skew span fell from 54.2 ps to 11.0 ps. The
macro inputs take none either: their lead now gives their hold, and their setup keeps 88 ps or
more at SS (108 ps in final-37).

Repair and port buffers by kind, from ``scripts/buffer_kinds``:

======================  ========  =========
kind                    final-37  final-39b
======================  ========  =========
port buffers            1,239     1,239
clock gate enables      375       224
macro inputs            67        381
scan and reset nets     223       192
fan-out                 2,616     2,019
long wires              2,414     2,049
other                   1,530     1,262
all                     8,464     7,366
======================  ========  =========

The counts hold five ``max_capN`` buffers of the capacitance repair, a prefix that
``scripts/cell_kinds`` and ``scripts/buffer_kinds`` did not know before this layout. Without the
placement's own buffering, the repair after it puts ``load_slew`` buffers on the
macros' write-data and address nets (260 of the 381), where the placement's buffers used to sit.

Noticed
-------

With the netlist kept through placement, the lanes' tap for their other registers (write
pointer, the stop and reset synchronizers, ``capture_enabled``) came out later in lanes 0 and 3:
those registers are clocked at up to 246.6 and 253.9 ps at SS, against about 200 ps before, since
the synchronizers lie by their reset pins on the south edge. No limit applies to them (the lane
insertion limit is to the capture flops), they launch into the fifo's entry gates and across to
the core with most of the 1,111 ps lane period to spare, and the sign-off's slack check passed.

The core insertion rose from 362.9 ps to 369.2 ps at SS (10.8 ps under the limit). One core tap,
``core_clock_tap_0_2_0``, arrived at 341.7 ps before any pad and set the insertion for the others.
