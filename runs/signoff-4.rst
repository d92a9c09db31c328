signoff-4: whole sign-off of final-20
=====================================

This run is the whole ``signoff run signoff/cre.toml`` on final-20, from the clean tree of 442204b.
It ran from 05:06 to 06:33 and ended SIGNOFF OPEN: 28 groups passed, and the only open item was
the record of the figures, which no run had written yet.

.. code-block:: text

   PASS  lock, size, design, structure, bench, placement, coverage, crossings, equiv, lvs, rtl,
         mutants, grid, macros, gatesim, drc, power, parasitics, electrical, slack, corners, ir,
         routing, exceptions, constrained, clocks, sdc, goals
   OPEN  record       runs/signoff.csv has no row for cre
   SIGNOFF OPEN cre (not signed off): 28 passed; open: record

Against signoff-3 every failure is closed:

=====================  ===================================  ===================================
item                   signoff-3 (final-14)                 signoff-4 (final-20)
=====================  ===================================  ===================================
bench runs             13 (at most 12)                      12
DRC                    45 markers of M7.W.2                 0
setup, func, SS        +7.3 ps                              +13.7 ps (lane 3 credit output)
hold, worst            +7.5 ps                              +7.9 ps (FF, a fifo scan link)
data slew              8 pins over 320 ps (334 ps)          258 ps worst
clock slew at TT       32 pins over 60 ps (178 ps)          35.7 ps worst
core port skew         19.5 ps (at most 34.7)               16.9 ps
static drop            2.63% VDD, VSS under 2.5%            1.79% VDD, 1.52% VSS
=====================  ===================================  ===================================

.. code-block:: text

   pass drop/VDD: 1.786 % (at most 2.5), 12.5 mV at u_reorder.status_bank[0].u_status.u_macro
   pass drop/VSS: 1.5159 % (at most 2.5), 10.6 mV at core_clock_macro_10_0_buffer
   pass slew/func/TT: 35.661 ps (at most 60), g_lane[3].u_lane_rx.g_entry[2].stored[124]; 0 of 26219 pins over
   pass port_skew/func/SS/core_clk: 0.01685 ns (at most 0.03472); 0 of 711 port registers over
   pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught
   pass lines: 100 %, 1314 of 1314; branches: 99.388 %, 487 of 490
   figures: power_mw=337.39 macro_power_mw=258.50 setup_slack_ns=0.013712 hold_slack_ns=0.007872
            placed_cells=104906 utilisation_pct=65.7 wire_length_um=1349413.72 drc_violations=0

The clocks check notes that the 568 lane capture registers are listed as clocked apart for pin
timing and are not held to their clock's mean arrival. The mutant left alive in ``all`` is the
tracker mutant on entry 50 (a filled tracker in r4 catches it from ec47671 on), and the one in
``control`` moves a failed unit's return by one core cycle, which the interface leaves free.

The record is written by the next whole run, signoff-5, made with ``--record`` on the tree of
f6ea1a9, whose bench adds the filled r4 sweeps and whose pending list holds only the project's own
items.
