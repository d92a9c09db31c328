Chip integration
================

The engine is one flat hard block, ``cre``, in ASAP7 at 1.44 GHz. All signal pins lie on the
west edge in the neighbours' frozen order, and the clock, reset and scan pins lie on the south
edge. The ports and their formats are specified in the interface description. The figures below
come from the routed layout final-41 and its views, as ``make views`` builds them, and its
sign-off run (signoff-14). Release 1.2's figures (final-39) are in its release notes, and those
of releases 1.0 (final-29) and 1.1 (final-37) in the notes of those releases' commits.

Outline and pins
----------------

The die is 246.456 um wide and 294.84 um high, with the core 2.16 um in from each edge. The
outline comes from the cell area of the frozen RTL's synthesis at 62% utilization. The pin order
file ``flow/pin_order.txt`` lists one port bit per line under its edge, the west edge north to
south in the frozen order. West pins alternate between M4 and M6 and reach 0.07 um (M6) or
0.084 um (M4) into the block. South pins are on M4, 0.084 um wide and 0.12 um deep.

Hand-off views
--------------

``make views`` builds every view from the routed database of the layout that ``make final``
builds from a clean checkout, into ``build/views/``. The LEF, the Liberty models, the netlist and
the integration constraints are also committed in ``views/``, each with a first line that names
its target, and the sign-off compares each committed file with the one just built (its
``rebuilt`` check, with Liberty figures allowed 1% or 0.5 ps). The GDS and the SPEF are built
only, and the release notes give their sizes and checksums.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content and how it is made
   * - ``cre.lef``
     - Abstract of the routed database: the outline, every signal pin at its drawn shape and layer,
       and the supply pins ``VDD`` and ``VSS`` as the M9 straps (22 per rail). Routing blockage
       covers the whole outline on M1 to M7, except a window of one spacing around each pin on
       M4 and M6, so that a chip wire reaches a pin from outside the edge. On M8 the blockage is
       the grid's straps alone, and M9 is free between the supply pins. The clock pins are marked
       ``USE CLOCK``.
   * - ``cre_func_ss.lib``, ``cre_func_ff.lib``
     - Timing model of the functional mode at SS (0.63 V, 100 C) and FF, written from the routed
       netlist with the extracted parasitics and the sign-off constraints, one corner a session:
       setup and hold of the lane inputs against ``rx_clk0`` to ``rx_clk3`` and of the request and
       ready inputs against ``core_clk``, clock to output of the command, return, ready and credit
       outputs, the clock pins' insertion as clock tree path arcs, minimum period and pulse width,
       and the pin capacitances and limits
   * - ``cre_shift_ss.lib``, ``cre_shift_ff.lib``
     - The same for scan shift, where every port is timed against ``scan_clk``
   * - ``cre.v``
     - Netlist of the routed design with the stitched scan chains, without fill, decap and tap
       cells
   * - ``cre_func.sdc``, ``cre_shift.sdc``
     - Clocks, uncertainty, case analysis, load, derates and every port budget that the block was
       signed off against, with the budgets counted from the clock pins (see Interface budgets)
   * - ``cre.gds``
     - Merged layout with the standard cells; the macros are taken from their LEF as black boxes
   * - ``cre_ss.spef``, ``cre_ff.spef``
     - Parasitics of the routed DEF, extracted by OpenROAD with the rules and cut resistances that
       the sign-off uses. The two files are the same, and carry no RC corner (see below).

Where the corners' parasitics come from. The sign-off extracts the routed layout afresh and times
its slow corner with the maximum RC and its fast corner with the minimum RC. For ASAP7 the
platform has one set of extraction rules (``rcx_patterns.rules``, one process corner), so the
sign-off's maximum and minimum RC are both that one extraction, with the cut resistances of
``flow/settings.tcl``; ``make views`` writes the same extraction as ``cre_ss.spef`` and
``cre_ff.spef``. The corners differ in the cells' Liberty (SS at 0.63 V and 100 C, FF at 0.77 V
and 0 C) and in the 5% early and late derates on cells and nets, not in their wires. A chip flow
that times its own RC corners should derate the block's nets or extract the GDS with its own
rules; the block was not timed with any RC spread beyond the 5% net derate.

Two checks of the project compare the views with the layout, and both run in ``make signoff``.
``make view-pins`` (``scripts/view_pins``, also in CI) compares the LEF's size and each pin's name,
direction, layer and shape with the routed DEF, requires the supplies on M9 alone, and checks every
signal pin against the frozen order: west pins from north to south and south pins from west to
east, each on its edge. ``make view-timing`` (``scripts/view_timing``) times the flat routed design
and a top that holds only the model, at SS and FF in both modes, with no drive and no uncertainty
and every port at 0 from its clock, and compares each port group's worst setup, hold and latest and
earliest output arrival. A group passes within 1 ps or 1% of the flat figure.

Using the timing models
-----------------------

Each model is one cell, ``cre``, in a library named after its mode and corner. A session loads
one corner, because a model written with several corners loaded took the slow clock-to-output
at the fast corner too. The models hold no clock uncertainty and no input drive, so the chip's
constraints give both. Their delays carry no derate, so the chip's OCV derates must apply to the
``cre`` instance as to any cell (the block was signed off with 5% early and late). Their setup and
hold figures already hold the block's own derates.

The models' delays are those of the sign-off's timer, which times the inputs of a gate that
carry one signal one by one. The model check (``make view-timing``) passes every group within
1 ps or 1% except one, which is listed as open. On final-41 the shift models read the setup of
``lane0_rst_n``, ``lane1_rst_n`` and ``lane3_rst_n`` 5.6 to 5.9 ps under flat timing at SS and
2.9 to 3.2 ps at FF, against a limit of 5.3 to 5.6 ps and 2.6 to 2.7 ps, which is optimistic:
each worst flat path passes a full adder's arc from its CON output to its SN output, which the
model writer leaves out, into a scan flop's D pin, and ``scan_clk`` has over 9.4 ns of slack on
these paths. The functional models carry the core
reset's paths through its synchronizer's clear as combinational arcs from ``core_rst_n`` to
``req_ready``, ``cmd_valid`` and ``ret_valid``, so the chip's timer sees the reset's assertion
reach those pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 54

   * - Clock
     - Frequency
     - Uncertainty, setup and hold
     - Source
   * - ``core_clk``
     - 1,440 MHz
     - 21 ps, 8 ps
     - SoC PLL, asynchronous to the lanes
   * - ``rx_clk0`` to ``rx_clk3``
     - 900 MHz
     - 33 ps, 8 ps
     - Forwarded by the flash back-end with each lane's data. The four share one frequency with
       unknown phase.
   * - ``scan_clk``
     - 100 MHz
     - 300 ps, 8 ps
     - Test controller, used in shift only

The uncertainties are the block's budget for jitter and the chip's clock distribution to the
pin, and the chip must stay within them. Each lane's data and sideband are launched by the
back-end on the forwarded clock, so the chip must route ``laneN_data``, ``laneN_sideband`` and
``rx_clkN`` of one lane as a matched group: at the block's pins the data must change between 420
and 560 ps after the rising edge of ``rx_clkN`` at its pin. Inside the block the capture bank is
clocked 106 to 130 ps after that edge at SS (67 to 82 ps at FF), with at most 2.6 ps between the
flops of a lane.

The mean insertion of ``core_clk`` at the registers is 314.4 ps at SS and 224.9 ps at FF from
the pin (the models' clock tree arcs give the range). Each clock enters through a multiplexer at
its root that selects ``scan_clk`` when ``scan_mode`` is high. ``core_clk`` must run during a
lane reset, and ``rx_clkN`` must run during both resets, because the lane reset clears the FIFO
through a handshake between the two domains. Outside both resets ``rx_clkN`` may stop low once the
rising edge after the one that captured the lane's last beat has passed, since that edge writes the
beat into the FIFO.

Interface budgets
-----------------

The block was signed off with the budgets below. Core budgets count from the mean arrival of
``core_clk`` at the block's registers, lane budgets from the ``rx_clkN`` pin. In ``cre_func.sdc``
the core budgets are moved to the pin with the SS arrival in the maximum delays and the FF
arrival in the minimum ones.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Maximum
     - Minimum
     - Counted from
   * - ``laneN_data``, ``laneN_sideband`` (inputs)
     - 560 ps
     - 420 ps
     - ``rx_clkN`` pin
   * - ``req_data``, ``req_valid`` (inputs)
     - 310 ps
     - 0
     - mean ``core_clk`` arrival
   * - ``req_ready`` (output)
     - 310 ps
     - 0
     - mean ``core_clk`` arrival
   * - ``cmd_data``, ``cmd_valid`` (outputs), ``cmd_ready`` (input)
     - 330 ps
     - 0
     - mean ``core_clk`` arrival
   * - ``ret_data``, ``ret_tag``, ``ret_valid`` (outputs), ``ret_ready`` (input)
     - 280 ps
     - 0
     - mean ``core_clk`` arrival
   * - ``laneN_credit`` (outputs)
     - 150 ps from the register, no hold
     - none
     - sampled by the back-end through its own synchronizer
   * - ``core_rst_n``, ``laneN_rst_n`` (inputs)
     - one core period, no hold
     - none
     - asynchronous, into reset synchronizers
   * - ``scan_in``, ``scan_en`` in the functional mode
     - 6.7 ns, no hold
     - none
     - static in this mode
   * - every port in shift
     - 3.0 ns
     - 0
     - mean ``scan_clk`` arrival (372.6 ps at SS, 264.2 ps at FF)

An output budget is the delay that the chip takes outside the block, and an input budget the
delay that the chip's logic and wires take before the pin. The credit bits are a Gray count that
leaves core flops through port buffers alone, within the bound that the interface description's
port table gives, and their four bits reach the pins within 100 ps of each other (32.6 ps measured at SS, lane 0). The
credit loop of the specification assumes a two-flop synchronizer and a one-cycle send decision in
the back-end, which leaves 5.9 lane cycles of slack at full rate. Each further synchronizer stage
in the back-end uses one lane cycle of that slack.

Lane table
----------

Each lane at SS and FF, from ``make lane-table`` on final-41. Insertion is from the ``rx_clkN``
pin to the capture flops, spread is the largest difference of two capture flops' clock arrivals,
span the spread of data-to-flop minus clock-to-flop delays over the lane, and setup and hold the
worst slack into the capture flops with the budgets above. Credit is the spread of the credit
bits at the pins. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane
     - Insertion
     - Spread
     - Span
     - Setup
     - Hold
     - Credit
   * - SS
     - 0
     - 106.3 to 127.4
     - 1.7
     - 6.7
     - 577.5
     - 298.4
     - 32.6
   * - SS
     - 1
     - 106.5 to 127.2
     - 1.2
     - 5.7
     - 577.3
     - 299.3
     - 10.0
   * - SS
     - 2
     - 106.4 to 128.1
     - 2.4
     - 7.0
     - 575.7
     - 298.3
     - 24.0
   * - SS
     - 3
     - 108.1 to 129.2
     - 1.3
     - 12.2
     - 574.7
     - 294.3
     - 16.5
   * - FF
     - 0
     - 67.7 to 80.8
     - 1.7
     - 2.9
     - 560.4
     - 335.8
     - 15.8
   * - FF
     - 1
     - 67.3 to 80.0
     - 1.3
     - 2.6
     - 559.8
     - 337.0
     - 5.7
   * - FF
     - 2
     - 66.9 to 80.7
     - 2.6
     - 3.7
     - 559.4
     - 336.1
     - 12.2
   * - FF
     - 3
     - 68.5 to 81.5
     - 1.4
     - 6.3
     - 558.7
     - 333.9
     - 8.2

The limits are 150 ps of insertion, 25 ps of spread, 70 ps of span and 100 ps of credit spread.

Reset sequencing
----------------

At power-up ``core_rst_n`` and all four lane resets are asserted together with the clocks
running, and each is held for at least its minimum length (8 core cycles, 10 cycles of its lane
clock). They may be released in any order. ``laneN_rst_n`` must also reset the back-end's
credit receiver of lane N, which starts at zero with the engine's credit count. Either reset
may be asserted alone at any time. After a core reset the host must treat all reads and
packets in flight as lost. After any reset the back-end receives a flush command on each
affected lane and must answer it after the last beat of all transfers that it owed before the
reset.

Commands for lane N that wait at the command port when the core sees ``laneN_rst_n``,
including those held back by ``cmd_ready``, still go out ahead of the lane's flush, and their
units fail. As for every earlier command, their completions must not follow the flush answer.
Each flush carries a 4-bit sequence in its tag, and the back-end must echo that tag in its
answer, because the engine takes only the answer to the latest flush of a lane as the end of
the barrier. The sequence has no reset, so its value after power-up is arbitrary. A four-state
simulation of the block must give the four registers of each lane's sequence
(``g_lane[N].u_lane_rx.flush_sequence``) a value before the first flush answer, as for any
register without a reset.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifted by ``scan_clk``
with ``scan_mode`` and ``scan_en`` high. They hold 1,637 or 1,638 registers each, and four
lockup latches join the chains where they cross clock roots. The scan flop has only an inverted
output, so a chain inverts once a flop; ``build/flow/chains.txt`` gives the order of each chain,
and ``scripts/scan_shift`` the polarity of each chain as it flushes it. The reset synchronizers
are left out of the chains. While ``scan_mode`` is high, multiplexers of kit cells take the reset
ports in place of the synchronizer outputs and of the lanes' core-side resets, so the reset ports
control the resets directly in test. The macros are disabled while ``scan_en`` is high. Since
release 1.1 most registers with an enable sit behind integrated clock gates (976 in the core and
lanes, besides the lane fifos' 64); ``scan_en`` is every gate's test enable, so shift clocks every
register whatever the enables hold, and in capture the gates follow the functional enables.

In shift the tester holds ``scan_mode`` and ``scan_en`` high and the resets inactive, and runs
``scan_clk`` at up to 100 MHz. Every input must be stable from 3.0 ns after the ``scan_clk`` edge
(counted from the mean arrival at the registers) until the next edge, and every output is valid
3.0 ns before the next edge. ``scan_out`` is gated by ``scan_mode`` and reads 0 in the functional
mode. Only the functional and shift modes are constrained, so capture cycles (``scan_en`` low
with ``scan_mode`` high) must be run at the shift clock's period.

When ``scan_mode`` may change. Synthesis warns (301 times, once for each register so reached)
that a change of ``scan_mode`` reaches a register's clock or reset by two paths that act against
each other. Those paths are the root clock multiplexers (``cre_clock_mux``) and the reset
bypasses (``cre_reset_mux``), each an ``AO22`` of kit cells, ``Y = A1·!scan_mode + B1·scan_mode``,
with ``!scan_mode`` from an inverter, so the two select terms switch one inverter delay apart.
When ``scan_mode`` falls, both terms can be low for that delay, so ``Y`` can drop to 0 for a moment
if ``A1`` and ``B1`` are both 1; when it rises both terms are briefly high, which passes no pulse.
If ``A1`` and ``B1`` are both 0, ``Y`` stays 0 whatever ``scan_mode`` does. Hence ``scan_mode``
changes only under these conditions, which the tester and the chip's test controller keep:

- every clock at the block's pins (``core_clk``, ``rx_clk0`` to ``rx_clk3`` and ``scan_clk``)
  stopped low, so that each clock multiplexer has both inputs at 0 and its output stays low:
  no register sees an edge;
- the resets settled: either all held (each ``*_rst_n`` low for at least two cycles of its
  domain's clock before the clocks stop, so that each synchronizer's output agrees with its port)
  or all released and synchronized. Released, both inputs of each bypass are 0 and its output does
  not move. Held, both are 1 and the output may drop for an inverter delay while ``scan_mode``
  falls; with no clock edge a register whose reset lets go for that moment keeps its reset value.

Under these conditions a change of ``scan_mode`` gives no register an edge and leaves every
register's state as it was, so it resets nothing that was not already held in reset. This was
argued from the cells' functions, not run at gate level.

Power
-----

Signals use M1 to M7, and the supply grid of VDD and VSS uses M8 and M9, where the chip grid
connects to the block. Every M9 strap, 1.6 um wide at a 10.8 um pitch per rail, is a block pin
over the full height of the core, so the chip grid can join the block anywhere along them.
Straps over the macros on M5 and above reach the macros' M4 supply pins. The macros draw
40 x 2.0 mW + 4 x 0.4 mW = 81.6 mW by the specification, and the cells' share comes from the
activity of the sustained workload run. The sign-off charges each macro its Liberty clock power
on top, and judges 325.1 mW in all (signoff-14); the macros draw 258.4 mW of it and the cells
66.6 mW (64.7 mW on final-39).

Static IR drop within the block is held to 2.5% per rail and measured at 1.79% on VDD and 1.25%
on VSS (signoff-14), with ideal supplies on the M9 straps. The drops of the chip grid and of the
block add, so this is the block's share of the chip's budget, and the chip grid must keep its own
drop to the M9 straps within the remainder.

Open items
----------

The sign-off passes with nothing open of its own. The project keeps these items in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Item
     - Figure
     - Meaning for the chip
   * - Macro clock lead
     - The macro clock pins lead the earliest of their input registers by 24.4 to 58.8 ps at FF,
       mean 43.2 ps, against about 44 ps
     - None at the ports. Hold into the macros is met inside the block by the lead alone.
   * - Model lane reset setup in shift
     - The shift models read the setup of ``lane0_rst_n``, ``lane1_rst_n`` and ``lane3_rst_n``
       5.6 to 5.9 ps under flat timing at SS and 2.9 to 3.2 ps at FF, against 1%
     - Optimistic by that much, against over 9.4 ns of slack at ``scan_clk``'s 100 MHz.
