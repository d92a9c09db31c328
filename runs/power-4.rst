power-4: final-40's power by kind and by unit
=============================================

``make power-split`` on signoff-13's power run of final-40 (TT, the bench's ``workload`` run), with
the lane fault counts as a unit of their own. The split adds up to the sign-off's 325.15 mW, and
the script's own power run came within 0.12% of the sign-off's cells.

====================  ===============  ===============
mW                    final-39         final-40
====================  ===============  ===============
total                 323.21           325.15
macros                258.54           258.43
cells                 64.67            66.71
clock network         29.98            32.14
registers             21.35            21.40
combinational logic   6.74             6.63
repair buffers        4.59             4.44
hold cells            0.20             0.38
====================  ===============  ===============

The lane fault counts, 592 cells, draw 0.55 mW, of which 0.40 mW is in their clock network. The
clock network has 123 more cells than final-39's (3,685, with 56 more register clock gates) and
draws 2.16 mW more, which is most of the cells' 2.04 mW rise. The final-39 column is power-3's.
