final-38: the hold repair cells and repair buffers of release 1.1 at their causes
=================================================================================

Trials a to f start from release 1.1's flow and netlist (final-37, which ``make final`` rebuilt
with the same cell counts at the start: 89,922 cells, 10,764 hold repair cells, 8,464 repair and
port buffers). Each ran the whole flow from the netlist on 8 threads in 8 minutes, two or three
side by side, and each was judged by ``make hold-classes cell-kinds`` and ``scripts/buffer_kinds``.

The cause of most delay cells
-----------------------------

The stages' hold end reports of final-37 list 3,386 ends under the margin before the repairs,
against 10,764 cells. The two ECO stages added 7,737 of them: the shift ECO 6,040 for 1,900 ends
and the func ECO 1,697 for 22. In trial a, at margins of 3 and 4 ps, the logs show the reason:

::

  shift ECO  [INFO RSZ-0046] Found 662 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 5150 hold buffers.
  func ECO   [INFO RSZ-0046] Found 1 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 1259 hold buffers.

The router's hold repair also pads ends that meet the margin narrowly, to keep time in hand, and
its cells sat on 3,874 distinct pins for the 662 ends. ``tools/pnr_hooks.tcl`` now asks it to pad
only the ends that miss (trial c): the shift ECO then put in 656 cells and the func ECO 11.

Trials
------

=====  ==============================================================  ======  ======  =====  ======
trial  change                                                          cells   hold    share  repair
                                                                                              and port
                                                                                              buffers
=====  ==============================================================  ======  ======  =====  ======
37     release 1.1 (final-37, rebuilt)                                 89,922  10,764  12.0%  8,464
a      ECO margins 3 ps hold (shift 4) and 2 ps setup                  88,594  9,436   10.7%  8,464
b      a, with the fifo entry gates copied by place and the macro      88,567  10,102  11.4%  8,309
       lead set over the earliest input register
c      a, with hold repair of the missing ends alone                   82,855  3,697   4.5%   8,464
d      c, with pre-route hold repair only below -30 ps                 81,971  2,836   3.5%   8,433
e      c, with the timing-driven placement keeping the netlist         81,597  3,228   4.0%   7,522
f      d, with the macro lead of 44 ps over the earliest register      81,510  2,580   3.2%   8,380
=====  ==============================================================  ======  ======  =====  ======

Hold repair cells by class:

=========================  ======  =====  =====  =====  =====  =====  =====
class                      37      a      b      c      d      e      f
=========================  ======  =====  =====  =====  =====  =====  =====
core data paths            4,559   3,886  4,156  1,070  822    855    766
macro inputs               2,475   2,249  2,069  999    1,011  930    776
capture bank to fifo       1,495   1,286  1,105  668    435    304    492
lane fifo to core          662     788    1,232  162    124    612    146
lane pins to capture bank  655     655    760    655    296    305    279
scan links                 630     299    354    74     66     101    64
output ports               149     128    251    0      6      0      0
synchronizers              75      73     82     35     25     34     29
other input ports          62      72     93     34     51     87     28
=========================  ======  =====  =====  =====  =====  =====  =====

Trial b tried the structural fix of the capture bank to fifo path by the layout: each fifo entry's
registers were split by place into shares of 16, each with a copy of the entry's gate beside it,
and the copies hung on a tree from a tap beside the spine, padded like the capture bank. The tree
builder's tree over 144 gate copies a lane came out at 196 to 204 ps at SS, where the one gate an
entry with its driver and leaves had clocked the fifo at about 190 to 205 ps, against 132 to 135 ps for the capture
bank. The fifo was no earlier, the lane fifo to core class grew by 444 cells, and the change was
dropped. No change of the RTL was tried (a fifo written on the falling edge would need the scan
chains ordered by edge, since a chain from a rising-edge flop into a falling-edge one loses a bit).

Trial d. Before routing, hold reads far worse on global routes than routed: the lane inputs read
medians of -21 to -27 ps and worsts to -33 ps in shift at the shift stage, and the routed design of final-37 read +43.5 ps at
``lane0_data[15]`` with the 45 ps of pads that this had put in, so about -1.5 ps without them.
Repairing only below -30 ps before routing leaves the rest to the ECO stages on extracted wires.

Trial e. ``global_placement -timing_driven`` buffered the netlist at 18% and 30% overflow and kept
it, 6,910 ``rebuffer`` cells in ``place.def``. With ``-keep_resize_below_overflow 0`` it keeps the
netlist as it is (synthesis cells 65,750 against 65,712), and the repairs after it put in 911 fewer
buffers in all. But one core tap (``core_clock_tap_0_2_0``, 341.7 ps before any pad) set the core
insertion at 385.2 ps at SS, over the 380 ps limit.

Trial f. Each macro tap is set 44 ps ahead of its earliest input register at FF. From the middle
of the trunk, the taps reached 135.6 to 173.7 ps at FF before any pad, up to 28 ps later than that
lead wants, so no tap took a pad: the lead over the earliest register came out at 16.5 to 45.4 ps
at the tree and 6.9 to 39.3 ps routed.

The margins
-----------

Trial c's layout was timed with ``signoff run --only slack,electrical``: both passed, setup
+4.63 ps and hold +0.37 ps, against the flow's +4.58 ps and +3.19 ps. At FF in func the sign-off
read hold 0.55 ps above the flow (+3.74 ps). In shift it read +0.37 ps at ``req_data[32]`` into
the request skid register, where the shift ECO had left at least its 4 ps margin: the func ECO
after it took 3.6 ps back on that input path, whose setup it repairs.

The repair buffers
------------------

``scripts/buffer_kinds`` on final-37's ``place.def`` and ``final.def``:

======================  =========  =========
kind                    place.def  final.def
======================  =========  =========
port buffers            1,239      1,239
clock gate enables      368        375
macro inputs            52         67
scan and reset nets     151        223
fan-out                 2,519      2,616
long wires              2,342      2,414
other                   1,605      1,530
all                     8,276      8,464
======================  =========  =========

All but 188 are in place when the placement stage ends, and 6,910 of them are ``rebuffer`` cells,
most of them from the timing-driven placement's own buffering. The largest trees buffer enables and selects of wide
registers: a remapped OR2 that drives 182 buffers, the streamer's ``skid_valid`` 147, the core
reset bypass 97 and the streamer's ``macro_select`` bits 36 to 47 each.

These trials fed final-39, which takes c, d, e and f together with the macro taps moved to the
root end of the trunk.
