power-3: the power of final-39 on the sign-off's workload, against final-37
===========================================================================

What was run
------------

Layout final-39 (``final.def`` sha256 ``59c3177e...``, release 1.2). The figures come from the
sign-off run signoff-9 (``signoff run signoff/cre.toml --record``, SIGNOFF PASS), whose power
check times the routed design at TT with its extracted parasitics on the bench's ``workload``
run. ``make power-split`` in the clone of that run summed its table by kind and by unit and met
the report's 323.21 mW to the last digit shown (its first attempt ran before the sign-off had
written its report and stopped on the missing file; ``scripts/power_split`` was then run alone on
the finished run with the clock-pin figures already written). The project's own power run on the
same DEF, SPEF and activity read 241.314 mW against the sign-off's 241.611 mW without the
macros' allowance (-0.12%), and 10.91 mW for the registers' clock pins.

The total
---------

323.21 mW, of which the macros draw 258.54 mW, as in final-37. The cells' share is **64.67 mW**
against 64.86 mW in final-37 (-0.3%): release 1.2's recovery of cells kept release 1.1's power.

By kind
-------

::

  =====================  ======  ========  ===========  ============  ==========  ============  ========  =====
  kind                   cells   area um2  internal mW  switching mW  leakage mW  allowance mW  total mW  share
  =====================  ======  ========  ===========  ============  ==========  ============  ========  =====
  macros                 44      28,441    170.93       0.34          5.672       81.6          258.54    80.0%
  clock network          3,562   1,289     17.11        12.66         0.208       0.0           29.98     9.3%
  registers              26,215  9,579     19.12        2.15          0.086       0.0           21.35     6.6%
  combinational logic    39,593  3,984     2.29         4.37          0.075       0.0           6.74      2.1%
  repair buffers         6,127   450       0.60         3.94          0.048       0.0           4.59      1.4%
  port buffers           1,239   108       0.73         0.94          0.014       0.0           1.69      0.5%
  hold cells             1,189   83        0.09         0.10          0.000       0.0           0.20      0.1%
  remapped logic         797     90        0.04         0.08          0.006       0.0           0.13      0.0%
  scan enable tree       601     154       0.00         0.00          0.005       0.0           0.00      0.0%
  scan ends and lockups  36      3         0.00         0.00          0.000       0.0           0.00      0.0%
  physical               0       20,732    0.00         0.00          0.000       0.0           0.00      0.0%
  all                    79,403  64,915    210.91       24.59         6.114       81.6          323.21    100%
  =====================  ======  ========  ===========  ============  ==========  ============  ========  =====

The cells' share against final-37's (power-2):

=====================================================  ========  ========  ========
part of the cells' share                               final-37  final-39  change
=====================================================  ========  ========  ========
register clock pins                                    10.82     10.91     +0.09
register data, scan and output pins                    10.43     10.45     +0.02
clock network (tree, flow buffers, gates, root muxes)  29.28     29.98     +0.70
combinational logic (synthesis and remapped)           6.89      6.87      -0.02
repair buffers                                         4.28      4.59      +0.31
port buffers                                           1.68      1.69      +0.01
hold cells                                             1.48      0.20      -1.28
scan enable tree                                       0.01      0.00      -0.01
all                                                    64.86     64.67     -0.19
=====================================================  ========  ========  ========

The 9,575 hold cells that went drew 1.28 mW. The clock network drew 0.70 mW more: the macro
lines start at the root end of the trunk, with longer lines and more pads (the flow's clock
buffers rose from 1,378 to 1,455), and 32 more register gate copies. The repair buffers are fewer
(6,127 against 7,225) but drew 0.31 mW more, which this split does not break down further; 260 of
them now sit on the macros' write-data and address nets. Leakage at TT is 0.44 mW of the cells'
share (0.43 mW in final-37).

By unit
-------

::

  ===========================  ======  ========  ===========  ============  ==========  ============  ========  =====
  unit                         cells   area um2  internal mW  switching mW  leakage mW  allowance mW  total mW  share
  ===========================  ======  ========  ===========  ============  ==========  ============  ========  =====
  reorder buffer and streamer  26,696  27,141    151.88       8.47          4.746       65.6          230.69    71.4%
  rebuild                      10,966  7,523     34.98        0.93          1.067       16.0          52.98     16.4%
  lane receivers               29,980  6,983     11.97        6.68          0.160       0.0           18.81     5.8%
  infrastructure               3,135   21,750    9.01         8.00          0.115       0.0           17.13     5.3%
  request path                 3,421   542       1.55         0.27          0.013       0.0           1.83      0.6%
  tracker                      5,205   975       1.52         0.24          0.012       0.0           1.77      0.5%
  all                          79,403  64,915    210.91       24.59         6.114       81.6          323.21    100%
  ===========================  ======  ========  ===========  ============  ==========  ============  ========  =====
