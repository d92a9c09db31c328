Chip integration
================

The engine is one flat hard block, ``cre``, in ASAP7 at 1.44 GHz. All signal pins lie on the
west edge in the neighbours' frozen order, and the clock, reset and scan pins lie on the south
edge. The ports and their formats are specified in the interface description.

Outline and pins
----------------

The die is 246.46 um wide and 294.84 um high, with the core 2.16 um in from each edge (run
final-29). The outline comes from the cell area of the frozen RTL's synthesis at 62% utilization. The pin order file
``flow/pin_order.txt`` lists one port bit per line under its edge, the west edge north to
south in the frozen order.

Hand-off views
--------------

The views are built by make from the routed database of a clean checkout. The LEF and
Liberty views have no target yet.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Merged layout of the block with its standard cells and macros
   * - LEF
     - Abstract with signal pins on M4 and M6, routing blockage on M1 to M7, and the supply
       grid on M8 and M9
   * - Liberty
     - Timing model of the block at SS and FF, from the routed design
   * - Netlist
     - Routed netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the routed design, extracted by OpenROAD from the DEF with the rules and
       cut resistances that the sign-off uses, one file for every corner
   * - SDC
     - ``constraints/cre_func.sdc`` and ``constraints/cre_shift.sdc``, which both include
       ``constraints/cre_common.sdc``. Each exception carries its reason.
   * - Pin order
     - ``flow/pin_order.txt`` (see Outline and pins)
   * - Lane table
     - Clock spread, skew span, setup and hold margin per lane at SS and FF, from the routed
       design

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 1,440 MHz
     - SoC PLL, asynchronous to the lanes
   * - ``rx_clk0`` to ``rx_clk3``
     - 900 MHz
     - Forwarded by the flash back-end with each lane's data. The four share one frequency
       with unknown phase.
   * - ``scan_clk``
     - 100 MHz
     - Test controller, used in shift only

Each clock enters through a multiplexer at its root that selects ``scan_clk`` when
``scan_mode`` is high. ``core_clk`` must run during a lane reset, and ``rx_clkN`` must run
during both resets, because the lane reset clears the FIFO through a handshake between the two
domains.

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
the barrier.

Credit interface
----------------

Each ``laneN_credit[3:0]`` is a Gray count driven from the inverted outputs of ``core_clk``
flops, which hold the count inverted, through the port buffers alone. It arrives at the pins
at most 300 ps after the register clock, and its four bits within 100 ps of each other. The
back-end samples it in its own clock domain through a synchronizer. The credit loop of the
specification assumes a two-flop synchronizer and a one-cycle send decision in the back-end,
which leaves 5.9 lane cycles of slack at full rate. Each further synchronizer stage in the
back-end uses one lane cycle of that slack.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifted by ``scan_clk``
with ``scan_mode`` and ``scan_en`` high. In final-29 they hold 1,637 or 1,638 registers each, and
four lockup latches join the chains where they cross clock roots. The chains are stitched after
the clock trees, so that the registers of one leaf buffer follow one another, and a chain moves on
to a leaf under the same tap or clock gate where it can. ``build/flow/chains.txt`` gives the order. The reset synchronizers are
left out of the chains. While ``scan_mode`` is high, multiplexers of kit cells take the reset
ports in place of the synchronizer outputs and of the lanes' core-side resets, so the reset
ports control the resets directly in test. The macros are disabled while ``scan_en`` is high. In
shift all ports are held to 0 to 3.0 ns of the 10 ns scan clock. Only the functional and shift
modes are constrained.

Power
-----

Signals use M1 to M7, and the supply grid of VDD and VSS uses M8 and M9, where the chip grid
connects to the block. Every M9 strap, 1.6 um wide at a 10.8 um pitch per rail, is a block pin
over the full height of the core, so the chip grid can join the block anywhere along them.
Straps over the macros on M5 and above reach the macros' M4 supply pins. The macros draw 40 x 2.0 mW + 4 x 0.4 mW = 81.6 mW, and the cells' share comes from the
activity of the sustained workload run.

Static IR drop within the block is held to 2.5% per rail. The drops of the chip grid and of
the block add, so this is the block's share of the chip's budget, and the chip grid must keep
its own drop to the block's supply connections within the remainder.

Status
------

The routed layout final-29 gives SIGNOFF PASS in the whole sign-off run that ``make signoff``
made from a clean checkout (signoff-6), and the figures are in ``runs/signoff.csv``. The README
gives the targets against the measured results. The thinnest margin is setup on the ``ret_ready``
and ``req_valid`` input paths (+0.8 ps at SS).
