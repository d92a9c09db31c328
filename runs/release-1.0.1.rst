release-1.0.1: the sign-off with the release bars from a clean checkout of de95474
===================================================================================

Commit ``de95474`` was cloned into an empty folder beside the locked copy, and
``make signoff SIGNOFF_FLAGS=--release`` ran there with nothing built before and nothing else
running but, from its timing audits on, a low-priority synthesis trial of four threads.
Synthesis and the layout rebuilt final-29 byte for byte (``final.def`` sha256
``f20f5dd8...``), ``make views`` built the views, the project's own checks all passed, and the
sign-off gave SIGNOFF PASS with the release bars, 31 checks passed and nothing open, 5,541 s (92 minutes) from
the clone to the verdict. ``lock`` compared the locked copy, ``rebuilt`` found the eight
committed views equal, ``faults`` caught the six planted faults, and ``record`` found all 18
figures as recorded in ``runs/signoff.csv``, which therefore stands.

::

  PASS flow results
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 4 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 49 s
  PASS  bench        20 of 20 items passed, 65 s
  PASS  design       14 of 14 items passed, 66 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 123 s
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  crossings    9 of 9 items passed, 196 s
  PASS  equiv        6 of 6 items passed, 378 s
  PASS  lvs          7 of 7 items passed, 754 s
  PASS  rtl          7 of 7 items passed, 836 s
  PASS  gatesim      24 of 24 items passed, 1014 s
  PASS  grid         7 of 7 items passed, 1067 s
  PASS  mutants      2 of 2 items passed, 1195 s
  PASS  drc          3 of 3 items passed, 1271 s
  PASS  macros       11 of 11 items passed, 1287 s
  PASS  parasitics   3 of 3 items passed, 1332 s
  PASS  electrical   13 of 13 items passed, 1332 s
  PASS  slack        45 of 45 items passed, 1335 s
  PASS  corners      11 of 11 items passed, 1335 s
  PASS  power        8 of 8 items passed, 1371 s
  PASS  ir           2 of 2 items passed, 1597 s
  PASS  routing      6 of 6 items passed, 4289 s
  PASS  exceptions   3 of 3 items passed, 4435 s
  PASS  constrained  19 of 19 items passed, 4436 s
  PASS  clocks       10 of 10 items passed, 4436 s
  PASS  sdc          25 of 25 items passed, 4436 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 162 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cre: 31 passed; not applicable: frozen, antenna, levels

Every tool run against its time-out at ``patience = 6`` is in ``runs/tool-times-3.txt``
(``scripts/tool_times``); by check folder:

===============  ====  ============  ==========================  =====  ============  ===========  ==================
runs of          runs  ran s in all  longest run                 ran s  time-out min  of time-out  most of a time-out
===============  ====  ============  ==========================  =====  ============  ===========  ==================
timing/func/SS   2     3,464         audit.log                   3,065  360           14%          14%
timing/shift/SS  2     2,815         audit.log                   2,486  360           12%          12%
timing/func/FF   1     420           sta.log                     420    360           2%           2%
timing/func/TT   1     355           sta.log                     355    360           2%           2%
timing/shift/TT  1     336           sta.log                     336    360           2%           2%
timing/shift/FF  1     330           sta.log                     330    360           2%           2%
power            2     509           power.log                   292    360           1%           1%
activity         3     393           run.log                     240    240           2%           2%
gatesim          102   5,330         final/run.test=r4.ones.log  231    120           3%           3%
mutants          141   1,629         runs/108.log                223    60            6%           6%
ir               2     212           VSS.log                     112    360           1%           1%
faults           89    819           clean-crossings/run.log     100    1440          0%           0%
grid             2     173           VDD.log                     89     360           0%           0%
drc              150   5,446         window3.log                 71     540           0%           0%
crossings        2     113           shift/sdc.log               57     360           0%           0%
routing          11    484           tile17-1.log                52     180           0%           0%
parasitics       1     51            SS.log                      51     360           0%           0%
placement        2     23            survey.log                  19     360           0%           0%
layout           1     18            export.log                  18     360           0%           0%
rtl              3     18            abc.log                     18     12            2%           2%
bench            14    36            run.test=r4.log             11     60            0%           0%
coverage         15    34            line0/test=r4.log           10     360           0%           0%
equiv            1     3             abc.log                     3      60            0%           0%
macros           4     6             fakeram7_64x28.log          2      360           0%           0%
design           2     1             build.log                   1      360           0%           0%
netlist          2     0             final.log                   0      360           0%           0%
simulator        1     0             cc.log                      0      360           0%           0%
===============  ====  ============  ==========================  =====  ============  ===========  ==================

The first release run of 1.0.1
-------------------------------

A clean checkout of ``adfb63b``, with ``patience = 3``, ran the same target before: SIGNOFF PASS,
31 checks passed, 4,988 s from the clone to the verdict, the layout again byte for byte. Its
table (``runs/tool-times-2.txt``, read at its patience of 3) showed the RTL proof's last effort at
364 s from its command line against a time-out of 6 minutes (119 s in tool-times-1); a
four-thread OpenROAD session of the project's ran beside it then. The check passed with 10 of
82,405 compare points resting on random cycles, as in the other runs. So ``patience`` went to 6
(``de95474``), and this run was made again from a clean checkout of that commit.

::

  ===============  ====  ============  ===========================  =====  ============  ===========  ==================
  runs of          runs  ran s in all  longest run                  ran s  time-out min  of time-out  most of a time-out
  ===============  ====  ============  ===========================  =====  ============  ===========  ==================
  timing/func/SS   2     3,233         audit.log                    2,963  180           27%          27%
  timing/shift/SS  2     2,621         audit.log                    2,354  180           22%          22%
  rtl              3     364           abc.log                      364    6             101%         101%
  timing/func/FF   1     280           sta.log                      280    180           3%           3%
  timing/func/TT   1     274           sta.log                      274    180           3%           3%
  timing/shift/TT  1     274           sta.log                      274    180           3%           3%
  timing/shift/FF  1     271           sta.log                      271    180           3%           3%
  power            2     399           power.log                    232    180           2%           2%
  gatesim          102   3,483         final/run.test=r4.seed1.log  137    60            4%           4%
  ir               2     227           VSS.log                      119    180           1%           1%
  activity         3     229           build.log                    116    180           1%           2%
  faults           89    899           clean-crossings/run.log      104    720           0%           1%
  mutants          141   1,189         runs/28.log                  102    30            6%           6%
  routing          11    508           tile21-2.log                 55     90            1%           1%
  grid             2     101           VSS.log                      52     180           0%           0%
  crossings        2     93            shift/sdc.log                47     180           0%           0%
  drc              150   4,030         window13.log                 43     270           0%           0%
  parasitics       1     43            SS.log                       43     180           0%           0%
  layout           1     16            export.log                   16     180           0%           0%
  placement        2     19            survey.log                   16     180           0%           0%
  coverage         15    28            line0/test=r4.log            6      180           0%           0%
  bench            14    21            run.test=r4.log              5      30            0%           0%
  macros           4     6             fakeram7_64x28.log           3      180           0%           0%
  equiv            1     2             abc.log                      2      30            0%           0%
  design           2     0             bench/build.log              0      180           0%           0%
  netlist          2     0             final.log                    0      180           0%           0%
  simulator        1     0             cc.log                       0      180           0%           0%
  ===============  ====  ============  ===========================  =====  ============  ===========  ==================
