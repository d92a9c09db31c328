eco1-1: ECO 1 on release 1.2's routed layout
============================================

The trials of ``make eco``: the patched copy of the RTL synthesized with release 1.2's rules,
``scripts/eco_patch`` on release 1.2's routed netlist (final-39, ``final.def`` sha256
``59c3177e...``), the patch stage (``flow/eco_patch.tcl``), the timing ECO
(``flow/eco_timing.tcl``) and the shift pass (``flow/eco_shift.tcl``), at 8 threads. Each trial
changed what the one before it showed to be the cause. Slacks are the flow's, at SS on the
extracted wires, after the named step.

=====  =================  ================  ==================  =================  =============
trial  cells added,       after the patch:  routed setup        routed hold        cause found
       removed            WNS, ends         (worst, ps)         (worst, ps)
=====  =================  ================  ==================  =================  =============
a      590, 190           -744.4, 1,859     -442.3              +2.4               clock leaf
b      590, 190           -747.8, 1,840     -159.7              +2.4               reset root
c      590, 190           -871.8, 282       -365.8              -6.7               units
d      590, 190           -738.4, 142       -366.1              +2.8               counter depth
e      569, 190           -284.8, 121       -58.7               +3.1               event depth
f      578, 189           -251.4, 118       -20.2               +3.1               member event
g      584, 190           -266.9, 126       +2.5                +3.2               moved cells
h      584, 190           -274.2, 170       -2.9                +3.2               shift pass
i      584, 190           -274.2, 170       -2.9                +3.2               shift margin
j      584, 190           -274.2, 170       +2.0                +3.2 (+1.5 shift)  resize back
k      584, 190           -274.2, 170       -11.0               +3.2               two rounds
l      584, 190           -274.2, 170       +1.9                +3.2 (+2.2 shift)  (layout kept)
=====  =================  ================  ==================  =================  =============

a. All 76 new registers went onto one core leaf (``clknet_leaf_23_core_clock_tap_3_3_0``), whose
   clock slew rose to 853 ps, and 28 new gates loaded the core reset synchronizer's own output
   (``u_core_reset_sync.stage2_n``, fan-out 1 before). The patch's simulation had held
   ``scan_mode`` at 0, so the synchronizer's output and the reset multiplexer's output looked
   equal. A new register now takes the nearest leaf that has taken fewer than three new
   registers, and ``scan_mode`` is simulated as a free input.
b. With the leaves spread, the new loads still sat on the root of the core reset's tree (its
   multiplexer output). Each new load of a buffer or inverter tree is now moved to the tree's net
   of the same polarity whose driver is nearest, at most four new loads a net.
c. The nearest leaf, tap net and scan successor were chosen by comparing a cell's place in
   database units with drivers' places in microns, so a new register was stitched ahead of
   ``u_rebuild.store_wdata[183]`` 150 um away (-365.8 ps on that scan link in func). Fixed.
d. The counters added the events after the write's clear, so the request decoder's address
   decode ran through the 8-bit add and the saturation (12 levels, -366 ps). The RTL now forms
   the sum from the registers with its carries in parallel and takes the clear at the last
   multiplexer.
e. Left: the saturating carry chain (-58.7 ps, the dropped count's seven OR levels). The sum now
   takes each carry from the count's registers in parallel.
f. Left: the member drop event from the rebuild unit's decision (``decide_now``), late in its
   cycle (-20.2 ps). The event is now taken a cycle later from the P1 registers and a new
   ``p1_lane``, new registers are placed by their D input, and the timing ECO repairs setup a
   second time on the routed wires.
g. The flow read +2.5 ps, and the sign-off's slack and electrical groups passed on this layout
   (setup +2.76 ps, hold +2.54 ps), but its frozen check found 222 start cells moved: the list of
   start cells was read back without the escaped names' backslashes, so 203 registers were not
   held in the patch stage. The list is now written as Tcl lists.
h. With the start held, the shift pass sized ``hold50626`` on ``cmd_ready``'s func path from a
   BUFx2 to a HB1 for a shift hold end, and func setup fell to -2.9 ps. The shift pass now leaves
   every cell and net of a func path under 10 ps of setup alone.
i. No change: the cell's func path had more than 10 ps before the pass. The ends that the pass
   took were ``req_data[6]`` (-5.0 ps) and two ``cmd_ready`` ends at +1.5 and +1.9 ps, under the
   release's 2 ps margin. The pass now keeps 1 ps (the flow reads shift hold within 0.6 ps of
   the sign-off, final-38c).
j. Func setup +2.0 ps, hold +3.2 ps, shift hold +1.5 ps. Twelve start cells had moved with their
   start master: one repair round resized them and the next sized them back. Such a cell now
   returns to its start place before each legalisation.
k. The put-back left the second round at -11.0 ps, on the new read multiplexer's select into
   ``u_request.ack_value`` (an OR2 driving 30 loads). The timing ECO now runs up to four rounds.
l. Rounds 1 to 4 read -82.4, -11.0, +1.9 and +1.9 ps (one end under the 2 ps margin in round 4);
   the shift pass padded ``req_data[6]`` (-4.3 ps) and left shift hold at +2.2 ps. Func hold
   +3.15 ps. This layout is kept.
