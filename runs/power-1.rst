power-1: the power of final-29 on the sign-off's workload, by kind and by unit
==============================================================================

What was run
------------

Layout final-29 (``final.def`` sha256 ``f20f5dd8...``, release 1.0 and 1.0.1). The figures come
from the sign-off run tool-times-1 (``signoff run signoff/cre.toml --out build/signoff/measure``,
SIGNOFF PASS), whose power check times the routed design at TT with its extracted parasitics on
the bench's ``workload`` run (42.3 us of simulated time at the signed-off periods) and writes
the internal, switching and leakage power of every instance to ``power/instances.tsv``.
``make power-split POWER_RUN=build/signoff/measure`` then ran:

- ``scripts/power_split``, which sums that table by kind of cell and by unit, adds the macros'
  allowance of the specification as the sign-off does, and requires its sums to meet the report's
  power, internal, switching and leakage figures within 0.1% (they meet them to the last digit
  shown, 337.93 mW). So every figure below is the sign-off's own, only grouped.
- ``scripts/power_clock_pins.tcl``, the project's own power run: one OpenROAD session at TT on
  the same DEF, parasitics, port loads and the sign-off's activity annotation, with the macros'
  Liberty read as the sign-off reads it. It read 256.04 mW against the sign-off's 256.33 mW
  without the allowance (-0.12%, inside the 2% asked before its split is used) and 37.77 mW for
  the registers, as the sign-off's ``sequential_power_mw``. With every register's data, scan and
  output pins then set to no activity, the registers drew 25.67 mW: their clock pins' share.
  ``power_split`` fails (status 2) when the two runs are more than 2% apart; it was seen to fail
  on a copy of the run's output whose total was set to 240 mW.

How the total is made
---------------------

The sign-off's 337.93 mW is the sum over all instances of Liberty's power at TT on the workload's
activity (256.33 mW), plus ``power.macro_mw`` for each macro, from the specification: 2.0 mW for
each of the 40 ``fakeram_256x64`` (32 in the reorder buffer, 8 in the rebuild store) and 0.4 mW
for each of the 4 ``fakeram7_64x28``, 81.6 mW in all. The macros' Liberty adds 176.90 mW on top
of that: 170.93 mW internal, nearly all of it at the clock pin (1.345 pJ an edge, 3.87 mW a
macro at 1.44 GHz whether or not it is selected, 170.5 mW for the 44), 5.67 mW leakage and
0.30 mW switching. So the macros draw 258.50 mW, 76.5% of the total, and the cells' share
(total less what the macros draw) is **79.44 mW**. The recovery target of 10% is therefore
71.5 mW or less.

By kind
-------

Sums of the sign-off's table (``power_split``); area is the cells' LEF area, physical cells (fill and taps) included only there.

::

  =====================  ======  ========  ===========  ============  ==========  ============  ========  =====
  kind                   cells   area um2  internal mW  switching mW  leakage mW  allowance mW  total mW  share
  =====================  ======  ========  ===========  ============  ==========  ============  ========  =====
  macros                 44      28,441    170.93       0.30          5.672       81.6          258.50    76.5%
  registers              26,215  9,581     35.37        2.31          0.088       0.0           37.77     11.2%
  clock network          2,355   548       11.83        11.68         0.118       0.0           23.63     7.0%
  combinational logic    51,003  5,540     2.72         4.67          0.087       0.0           7.48      2.2%
  repair buffers         9,996   773       1.00         6.31          0.054       0.0           7.36      2.2%
  port buffers           1,239   108       0.74         1.00          0.014       0.0           1.76      0.5%
  hold cells             7,268   480       0.62         0.75          0.003       0.0           1.37      0.4%
  remapped logic         328     38        0.02         0.04          0.003       0.0           0.06      0.0%
  scan ends and lockups  36      3         0.00         0.00          0.000       0.0           0.00      0.0%
  physical               0       19,402    0.00         0.00          0.000       0.0           0.00      0.0%
  all                    98,484  64,915    223.23       27.07         6.038       81.6          337.93    100%
  =====================  ======  ========  ===========  ============  ==========  ============  ========  =====
  
The cells' 79.44 mW, with the registers split by the own run:

===========================================================  ========  ==============
part of the cells' share                                      mW        of 79.44 mW
===========================================================  ========  ==============
register clock pins                                           25.67     32.3%
clock network: tree and flow buffers, 64 gates, root muxes    23.63     29.7%
register data, scan and output pins                           12.10     15.2%
combinational logic (synthesis and remapped)                  7.54      9.5%
repair buffers                                                7.36      9.3%
port buffers                                                  1.76      2.2%
hold cells                                                    1.37      1.7%
(leakage, inside the rows above)                              (0.37)    (0.5%)
===========================================================  ========  ==============

The sign-off's own groups agree: clock 23.60 mW, sequential 37.77 mW, combinational (all else
but macros) 18.07 mW. The clock network and the registers' clock pins together are 49.3 mW, 62%
of the cells' share; leakage at the sign-off's power corner (TT) is 0.5%.

By unit
-------

A register or macro belongs to the unit in its name; a cell without one (synthesis logic, repair
and hold cells, clock buffers) to the unit of the nearest register, macro or output port that it
drives (``power_split``'s docstring gives the rule). The macros' allowance is included here.

::

  ===========================  ======  ========  ===========  ============  ==========  ============  ========  =====
  unit                         cells   area um2  internal mW  switching mW  leakage mW  allowance mW  total mW  share
  ===========================  ======  ========  ===========  ============  ==========  ============  ========  =====
  reorder buffer and streamer  34,671  28,051    159.03       11.59         4.766       65.6          240.98    71.3%
  rebuild                      13,852  7,837     37.79        1.70          1.073       16.0          56.56     16.7%
  lane receivers               38,535  7,887     20.84        12.55         0.172       0.0           33.56     9.9%
  tracker                      7,526   1,152     3.59         0.84          0.014       0.0           4.44      1.3%
  request path                 3,863   580       1.89         0.33          0.011       0.0           2.23      0.7%
  infrastructure               37      19,408    0.10         0.06          0.000       0.0           0.16      0.0%
  all                          98,484  64,915    223.23       27.07         6.038       81.6          337.93    100%
  ===========================  ======  ========  ===========  ============  ==========  ============  ========  =====
  
::

  ===========================  ======  =========  =============  ===================  ==============  ============  ==========  ==============  =====================  ========
  unit, mW                     macros  registers  clock network  combinational logic  repair buffers  port buffers  hold cells  remapped logic  scan ends and lockups  physical
  ===========================  ======  =========  =============  ===================  ==============  ============  ==========  ==============  =====================  ========
  reorder buffer and streamer  210.48  13.13      8.38           4.68                 2.85            1.13          0.29        0.05            0.00                   0.00
  rebuild                      48.02   5.35       3.14           0.03                 0.02            0.00          0.00        0.00            0.00                   0.00
  lane receivers               0.00    14.92      9.80           2.68                 4.46            0.61          1.08        0.01            0.00                   0.00
  tracker                      0.00    2.84       1.54           0.05                 0.02            0.00          0.00        0.00            0.00                   0.00
  request path                 0.00    1.51       0.63           0.05                 0.02            0.02          0.00        0.00            0.00                   0.00
  infrastructure               0.00    0.01       0.15           0.00                 0.00            0.00          0.00        0.00            0.00                   0.00
  ===========================  ======  =========  =============  ===================  ==============  ============  ==========  ==============  =====================  ========

Registers behind a clock gate
-----------------------------

Read from the routed netlist (each register's clock net traced back to an ICG or the root), with
the sign-off's power of each register:

===========================  ===============  =====================  =====================
unit                         gated (mW)       free, with an enable   free, without
                                              (mW)                   (mW)
===========================  ===============  =====================  =====================
lane receivers               8,960 (3.12)     4,980 (10.48)          648 (1.32)
reorder buffer and streamer  0                6,073 (12.72)          197 (0.42)
rebuild                      0                2,812 (5.10)           137 (0.25)
tracker                      0                1,323 (2.39)           248 (0.45)
request path                 0                827 (1.50)             6 (0.01)
===========================  ===============  =====================  =====================

Only the lane fifo entries sit behind clock gates (the RTL's 64 entry gates, 16 a lane). 16,015
registers that synthesis gave an enable (a hold-value multiplexer: ``$_DFFE_`` and ``$_SDFFE_`` in
their names) take every clock edge and draw 32.2 mW, most of it at their clock pins, and their
leaf buffers add to the clock network's 23.6 mW. Synthesis keeps every register as written, for
the sign-off's RTL check (tools/README.rst), and no clock gate is inferred. By the synthesis
tool's own description, kept registers keep their enable multiplexers even with gating asked
for; that was read, not tried.

Repair buffers
--------------

Of the 9,996 repair buffers, traced back through other repair and hold cells to what drives
them: 1,584 are the tree of the ``scan_en`` input (no power in func), 2,683 follow registers,
most on the return word's enables (the streamer's ``skid_valid`` 137, ``macro_valid`` 90,
``macro_select[2]`` 48; the rebuild's ``rb_data_valid`` 58), 85 follow the core reset bypass
and 5,664 follow logic. Together they draw 7.36 mW, 4.46 mW of it in the lane receivers.

What this says for the recovery
-------------------------------

Listed from the largest share, as measured here; none of it has been tried on a layout yet.

1. Register clock pins and the clock network, 49.3 mW: gating the 16,015 enabled registers by
   their enables is the only change that reaches the 10% (7.9 mW) on its own. Every gate adds a
   branch that the hand-built core tree must balance within its 380 ps insertion and 60 ps skew
   (now 360.0 and 36.4 ps), and the keep policy above must leave the enables free.
2. Register data pins, 12.1 mW, and logic, 7.5 mW: follow the workload's activity; no change
   named yet.
3. Repair buffers, 7.4 mW: the return word's enables (fan-out of hundreds from one register,
   duplicated registers by region would shorten them) and the lane receivers' 4.5 mW.
4. Hold cells, 1.4 mW: small in power; their count is a target of its own.
5. Leakage, 0.37 mW at TT: Vt changes cannot give the 10%.
6. Outside the cells' share: the macros' Liberty charges 170.5 mW to their clock pins on every
   cycle; a clock gate on each macro's enable would remove most of it by the model.

A synthesis trial with clock gating
-----------------------------------

To size the first lever, the committed RTL was synthesized once more with clock gates inferred
on the registers' enables (the kit's ICGx2 in SLVT, at least 4 bits a gate; trial settings, not
committed, run outside the repository). It put in 789 clock gates for 12,241 register bits and
left 2,048 bits ungated for late or untimed enables, and came to 67,653 cells and 39,771 um2
against 78,206 cells and 41,082 um2 without (the hold-value multiplexers go). Its estimated
slack at synthesis was -198.8 ps against -91.3 ps without, the deeper clock tree counted. Nothing
of it has been placed; the 789 gates need branches of the hand-built core tree, scan control of
their test enables and the equivalence checks with gates.
