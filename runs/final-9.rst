final-9: the layout of e70f79f, and where the static drop lies
==============================================================

This run rebuilds the layout from a new synthesis of the RTL at e70f79f (78,250 cells with the 44
macros) with the scripts of a761982. Its flow figures are those of final-8 to the last digit: worst
setup +1.43 ps and hold +8.78 ps by the flow's extraction, the core registers 301.4 to 367.7 ps at SS,
47,000 um2. It holds 24,875 hold delay cells in 116,966 instances.

Sign-off ran ``power`` and ``ir`` on it (681 s for the power, 13 minutes in all). The workload's power
is 334 mW at TT, and 258 mW of it is in the macros: each one is charged its Liberty clock power (3.87 mW
at 1.44 GHz) on top of the 2.0 or 0.4 mW that the specification gives. The drop map, read from the
check's voltage file in 20 um tiles, puts the worst nodes at the four descriptor macros on the east
edge (41 to 52 mV on VDD) and most of the standard-cell area at 10 to 22 mV, against 17.5 mV allowed.

.. code-block:: text

   Total power      : 3.34e-01 W
   Worstcase IR drop: 5.16e-02 V
   Percentage drop  : 7.37 %

The currents show the cause. Each crossing of an M7 and an M8 strap of the 21.6 um mesh feeds about
3 mA, each descriptor macro draws 6.3 mA through one M6 strap and one M7 strap, and the M5 and M6
straps carry the rest over up to 10.8 um. The M9 pins run the full height of the die, so M9 itself
drops almost nothing. The grid is redesigned in final-11.

The hold delay cells were sorted by the register that they feed. 10,506 sit on scan links between
fifo registers of one lane, because the chains walked the fifo by location across the sixteen entry
clock gates, whose clocks arrive up to 100 ps apart. 1,856 sit on the capture-to-fifo data paths and
about 5,800 ahead of the macro inputs. final-10 changes the chain order.
