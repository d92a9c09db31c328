final-11: a denser power grid
=============================

This run is final-10 with a new grid. The M7 to M9 mesh goes from a 21.6 um to a 10.8 um pitch, the
M7 straps from 0.544 to 0.864 um, the core's M5 straps from a 5.4 to a 2.7 um pitch, and the macro grid
adds M6 straps at a 2.7 um pitch over every macro, joined to M5 below and M7 above.

The variants were compared first on the placement of final-9, with its grid stripped and rebuilt and
the flow's own static analysis fed with the instance powers of the sign-off run of final-9 and the
same layer resistances. On the unchanged grid that estimate read 7.17% and 4.79%, against 7.37% and
5.05% from sign-off.

=============================================  ==========  ==========  ================
grid                                           VDD         VSS         worst node
=============================================  ==========  ==========  ================
final-9 (mesh 21.6 um)                         7.17%       4.79%       descriptor macro
mesh 10.8 um                                   3.15%       2.54%       descriptor macro
and M6 and M5 straps at 1.08 um over macros    2.73%       2.47%       descriptor macro
and M7 straps 0.864 um                         2.53%       2.16%       south edge
and M5 straps at 2.7 um                        2.43%       2.16%       descriptor macro
M6 only at 2.7 um over macros (this run)       2.16%       1.59%       descriptor macro
=============================================  ==========  ==========  ================

On the routed layout of this run the same estimate reads 2.16% and 1.59% (15.1 mV at a descriptor
macro), with 2.5% allowed. The layout routes with no DRC marker, and the global router's excess over
the adjusted capacity rose from about 290 to 2,528 tracks, all with free tracks left.

The clock paid for it. The latest core tap came out 20 ps later before the balance, and two taps'
trees spread 54 and 71 ps after routing, so the core registers reached 341.4 to 410.5 ps (69.1 ps)
against 380 ps, and the worst setup slack was -3.91 ps. final-14 finds the cause.
