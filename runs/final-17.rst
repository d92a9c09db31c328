final-17: setup margin in the ECO, legal M7 straps, spread descriptor macros, a stronger root
===========================================================================================

Three runs after final-14, each on its predecessor.

final-15 repairs setup in the ECO stage to a 10 ps margin instead of 0, because sign-off has read up
to 9 ps worse than the flow's extraction on the same paths. The ECO found 73 ends under the margin
on the routed design and left the worst setup slack at +10.07 ps (-0.43 ps in final-14), hold
unchanged at +8.23 ps.

signoff-3 then failed ``drc`` on final-14 at rule M7.W.2 (45 markers): an M7 shape may be at most
0.64 um wide, and the grid's M7 straps were 0.864 um. final-16 goes back to 0.544 um straps at half
the pitch, 5.4 um. The flow's static estimate on the same placement, with the grid rebuilt, was
2.39% for 0.64 um straps at 10.8 um, 2.48% for 0.544 um at 7.2 um and 1.97% for 0.544 um at 5.4 um.
signoff-3 read 2.63% on VDD where this estimate gave 2.16%, so the margin matters. The core clock
came out 11 ps later again (registers 356.3 to 390.6 ps).

final-17 makes two more changes. The four descriptor macros stand 10.8 um apart on the east edge
instead of abutting, so that each has an M8 supply pair of its own; they had been the worst points
of every drop map since final-9. And the core clock's root multiplexer, the kit cell that the RTL
names (AO22x1, 38.5 ps in final-14), is swapped to the AO22x2 SLVT cell after placement, a change of
drive only, which the equivalence run on the routed netlist covers.

============================  ==============  ==============  ==============
measure                       final-15        final-16        final-17
============================  ==============  ==============  ==============
WNS, flow extraction          +10.07 ps       +11.65 ps       +11.14 ps
hold, flow extraction         +8.23 ps        +7.91 ps        +8.16 ps
core registers at SS          344.0-379.1     356.3-390.6     326.7-354.7
core spread                   35.1 ps         34.3 ps         28.0 ps
capture spread, worst lane    21.1 ps         21.2 ps         6.1 ps
macro lead at SS              -1.4 to 31.8    -6.9 to 38.6    -10.6 to 29.3
static drop, flow estimate    2.16% / 1.59%   1.97% / 1.47%   1.70% / 0.95%
worst drop node               descriptor      descriptor      core clock tap
global route excess           2,255 tracks    2,401 tracks    1,161 tracks
router DRC markers            0               0               0
area                          46,117 um2      46,229 um2      46,124 um2
============================  ==============  ==============  ==============

final-15 and final-16 were built in a scratch build folder from the same committed netlist; final-17
was built there and again in ``build/`` for the sign-off.
