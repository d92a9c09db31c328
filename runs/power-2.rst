power-2: the power of final-37 on the sign-off's workload, against final-29
===========================================================================

What was run
------------

Layout final-37 (``final.def`` sha256 ``ea5e40b5...``, release 1.1). The figures come from the
sign-off run signoff-8 (``signoff run signoff/cre.toml --record``, SIGNOFF PASS), whose power
check times the routed design at TT with its extracted parasitics on the bench's ``workload``
run. ``scripts/power_split`` summed its table by kind and by unit, met the report's 323.38 mW to
the last digit shown, and added the macros' allowance as the sign-off does.
``scripts/power_clock_pins.tcl`` (the project's own power run on the same DEF, SPEF and activity)
read 241.486 mW against the sign-off's 241.780 mW without the allowance (-0.12%, inside the 2%
asked before its split is used), and 10.82 mW for the registers' clock pins. Both ran by hand,
with the target's commands, on the clean clone's build (the ``power-split`` target reads the
build of the checkout it runs in).

The total
---------

323.38 mW, of which the macros draw 258.52 mW (Liberty 176.92 mW, nearly all at their clock pins,
and the specification's 81.6 mW), as in final-29. The cells' share is **64.86 mW** against
79.44 mW in final-29: 18.4% less, where release 1.1 aimed at 10% (71.5 mW or less).

By kind
-------

::

  =====================  ======  ========  ===========  ============  ==========  ============  ========  =====
  kind                   cells   area um2  internal mW  switching mW  leakage mW  allowance mW  total mW  share
  =====================  ======  ========  ===========  ============  ==========  ============  ========  =====
  macros                 44      28,441    170.93       0.32          5.672       81.6          258.52    79.9%
  clock network          3,445   1,262     16.89        12.18         0.205       0.0           29.28     9.1%
  registers              26,215  9,566     19.03        2.14          0.081       0.0           21.25     6.6%
  combinational logic    39,559  3,980     2.22         4.43          0.070       0.0           6.73      2.1%
  repair buffers         7,225   476       0.56         3.67          0.051       0.0           4.28      1.3%
  port buffers           1,239   108       0.73         0.93          0.014       0.0           1.68      0.5%
  hold cells             10,764  723       0.79         0.68          0.005       0.0           1.48      0.5%
  remapped logic         794     84        0.09         0.07          0.002       0.0           0.16      0.0%
  scan enable tree       601     153       0.00         0.00          0.005       0.0           0.01      0.0%
  scan ends and lockups  36      3         0.00         0.00          0.000       0.0           0.00      0.0%
  physical               0       20,118    0.00         0.00          0.000       0.0           0.00      0.0%
  all                    89,922  64,915    211.25       24.43         6.105       81.6          323.38    100%
  =====================  ======  ========  ===========  ============  ==========  ============  ========  =====

The cells' share against final-29's (power-1):

=====================================================  ========  ========  ========
part of the cells' share                               final-29  final-37  change
=====================================================  ========  ========  ========
register clock pins                                    25.67     10.82     -14.85
register data, scan and output pins                    12.10     10.43     -1.67
clock network (tree, flow buffers, gates, root muxes)  23.63     29.28     +5.65
combinational logic (synthesis and remapped)           7.54      6.89      -0.65
repair buffers                                         7.36      4.28      -3.08
port buffers                                           1.76      1.68      -0.08
hold cells                                             1.37      1.48      +0.11
scan enable tree                                       --        0.01      +0.01
all                                                    79.44     64.86     -14.58
=====================================================  ========  ========  ========

So the gates took 14.85 mW off the registers' clock pins and cost 5.65 mW more in the clock
network: 1,008 gates (``ICGx6p67DC`` has 6.4 fF at its clock pin, and every gate's clock pin
switches on every edge) and 178 more buffers of the tree builder. The enables'
multiplexers went with their hold values, and the enable nets no longer fan out to hundreds of
multiplexer selects, so the repair buffers drew 3.08 mW less. Leakage at TT is 0.43 mW of the
cells' share.

By unit
-------

::

  ===========================  ======  ========  ===========  ============  ==========  ============  ========  =====
  unit                         cells   area um2  internal mW  switching mW  leakage mW  allowance mW  total mW  share
  ===========================  ======  ========  ===========  ============  ==========  ============  ========  =====
  reorder buffer and streamer  31,319  27,412    151.55       8.35          4.735       65.6          230.23    71.2%
  rebuild                      12,506  7,619     35.04        1.00          1.069       16.0          53.10     16.4%
  lane receivers               33,773  7,211     12.18        6.80          0.163       0.0           19.15     5.9%
  infrastructure               3,217   21,128    9.50         7.73          0.113       0.0           17.35     5.4%
  request path                 3,756   565       1.57         0.29          0.012       0.0           1.87      0.6%
  tracker                      5,351   980       1.41         0.26          0.013       0.0           1.68      0.5%
  all                          89,922  64,915    211.25       24.43         6.105       81.6          323.38    100%
  ===========================  ======  ========  ===========  ============  ==========  ============  ========  =====

::

  ===========================  ======  =============  =========  ===================  ==============  ============  ==========  ==============  ================  =====================  ========
  unit, mW                     macros  clock network  registers  combinational logic  repair buffers  port buffers  hold cells  remapped logic  scan enable tree  scan ends and lockups  physical
  ===========================  ======  =============  =========  ===================  ==============  ============  ==========  ==============  ================  =====================  ========
  reorder buffer and streamer  210.50  5.29           7.31       4.09                 1.41            1.03          0.46        0.14            0.00              0.00                   0.00
  rebuild                      48.02   2.52           2.53       0.02                 0.01            0.00          0.00        0.00            0.00              0.00                   0.00
  lane receivers               0.00    3.28           9.23       2.44                 2.57            0.63          1.00        0.00            0.00              0.00                   0.00
  infrastructure               0.00    16.97          0.01       0.10                 0.25            0.00          0.00        0.02            0.00              0.00                   0.00
  request path                 0.00    0.62           1.15       0.04                 0.03            0.02          0.01        0.00            0.00              0.00                   0.00
  tracker                      0.00    0.60           1.02       0.04                 0.01            0.00          0.00        0.00            0.00              0.00                   0.00
  ===========================  ======  =============  =========  ===================  ==============  ============  ==========  ==============  ================  =====================  ========

A cell without a unit in its name goes to the unit of the nearest register, macro or output port
that it drives through its data outputs. The clock gates are named by synthesis
(``clockgate$_N``) and drive registers only through their gated clock, so they and their share
of the clock network fall under "infrastructure" (16.97 mW of clock network), where final-29 had
only the tree. The units' registers themselves are counted in their units: the reorder buffer
and streamer's registers drew 7.31 mW against 13.13 mW, the lanes' 9.23 mW against 14.92 mW, the
rebuild's 2.53 mW against 5.35 mW.
